include = "signoff/psu.toml"

# MUTANTS OF THE REGISTER FILE
# Few mutants of the standard draw fall in psu_apb_regs. This configuration
# draws them from the top module and the register file alone, and simulates
# every other module that the top instantiates as written. It is run with
# --only mutants.
[[mutants.keep]]
module = "psu_sync"
reason = "mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_reset_sync"
reason = "mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_core_bridge"
reason = "mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_input_buffer"
reason = "mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_cluster_engine"
reason = "mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_pattern_ram"
reason = "mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_pattern_reader"
reason = "mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_result_collector"
reason = "mutants are drawn from psu and psu_apb_regs alone"

[[mutants.keep]]
module = "psu_tile"
reason = "mutants are drawn from psu and psu_apb_regs alone"

# STRAY BEATS
# The design's own bench may not reach inside the design, so the source of
# stray result beats, which binds into psu_tile, runs as a bench of its own.
# These draws keep psu_tile as a module, so the bind finds it.
[[extra_bench]]
top = "psu_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/psu_tb.sv", "tb/psu_stray_source.sv"]
plusargs = ["+test=stray +stray_source"]
