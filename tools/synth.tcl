# LIBRARIES
# Standard cells first: the first file sets the time unit (ps) that the SDC uses.
# Every setting comes from tools.mk through the environment.
set_thread_count $env(SYNTH_THREADS)
read_liberty {*}$env(SYNTH_CELL_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef {*}$env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)

# Flops without a scan twin (Q-output x4) would block the scan swap in layout
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# DESIGN
set parameters {}
foreach parameter $env(SYNTH_PARAMETERS) { lappend parameters -parameter $parameter }
set includes {}
foreach folder $env(SYNTH_INCLUDES) { lappend includes -include $folder }
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$includes {*}$env(SYNTH_FILES)

# REGISTERS
# Registers keep their names and stored polarity, and equal or constant ones stay,
# so that the sign-off RTL check and eqcheck pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# BUILD
synthesize -stages $env(SYNTH_STAGES)

# REPORTS
set reports $env(SYNTH_REPORTS)
file mkdir $reports
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -digits 1 > $reports/paths.txt
report_cell_usage > $reports/cells.txt
report_check_types > $reports/design_rules.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv

write_netlist $env(SYNTH_NETLIST)
