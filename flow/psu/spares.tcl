set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/global_place.odb
source flow/psu/libraries.tcl

set plan flow/psu/spares.txt

# The engine's registers between the SRAM columns ended 46 um from the
# nearest group with the groups at the k-means centres alone.
set cover_share 0.8
source flow/common/spares.tcl

write_db $build/spares.odb
