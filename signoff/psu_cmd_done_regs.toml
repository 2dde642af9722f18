include = "signoff/psu_cmd_done.toml"

# MUTANTS OF THE REGISTER FILE
# Revision 0x03 changes only psu_apb_regs, where few mutants of the standard
# draw fall. This configuration draws them from the top module and the
# register file alone, and simulates every other module that the top
# instantiates as written. It is run with --only mutants.
[[mutants.keep]]
module = "psu_sync"
reason = "unchanged since revision 0x02; mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_reset_sync"
reason = "unchanged since revision 0x02; mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_core_bridge"
reason = "unchanged since revision 0x02; mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_input_buffer"
reason = "unchanged since revision 0x02; mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_cluster_engine"
reason = "unchanged since revision 0x02; mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_pattern_ram"
reason = "unchanged since revision 0x02; mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_pattern_reader"
reason = "unchanged since revision 0x02; mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_result_collector"
reason = "unchanged since revision 0x02; mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_tile"
reason = "unchanged since revision 0x02; mutants are drawn from psu and psu_apb_regs alone"

# STRAY BEATS
# The design's own bench may not reach inside the design, so the source of
# stray result beats, which binds into psu_tile, runs with the patched bench
# as a bench of its own. These draws keep psu_tile as a module, so the bind
# finds it.
[[extra_bench]]
top = "psu_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "build/psu_cmd_done/src/tb/psu_tb.sv", "tb/psu_stray_source.sv"]
plusargs = ["+test=stray +stray_source"]
