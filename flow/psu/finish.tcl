set level psu
source flow/common/finish.tcl
