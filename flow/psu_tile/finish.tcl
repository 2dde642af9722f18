set level psu_tile
source flow/common/finish.tcl
