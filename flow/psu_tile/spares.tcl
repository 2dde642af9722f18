set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/global_place.odb
source flow/psu_tile/libraries.tcl

set plan flow/psu_tile/spares.txt
source flow/common/spares.tcl

write_db $build/spares.odb
