set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/final.odb
source flow/common/spare_map.tcl
