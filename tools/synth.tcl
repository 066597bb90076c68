# ARGUMENTS
set top ""
set out ""
set sdc ""
set threads 4
set effort medium
set boxes {}
set extra_libs {}
set parameters {}
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top      { set argv [lassign $argv top] }
        -out      { set argv [lassign $argv out] }
        -sdc      { set argv [lassign $argv sdc] }
        -threads  { set argv [lassign $argv threads] }
        -effort   { set argv [lassign $argv effort] }
        -blackbox { set argv [lassign $argv box]; lappend boxes $box }
        -lib      { set argv [lassign $argv lib]; lappend extra_libs $lib }
        -parameter { set argv [lassign $argv value]; lappend parameters $value }
        --        { set sources $argv; set argv {} }
        default   { error "synth.tcl: unknown word $word" }
    }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $sources]} {
    error "synth.tcl: -top, -out, -sdc and the RTL files are needed"
}
file mkdir $out $out/reports
set_thread_count $threads

# KIT VIEWS
# Slow corner only: the standard cells come first, since the first library sets the units.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
foreach lib $extra_libs {
    read_liberty $lib
}

# The technology LEF gives the wire model; without it the library's wire load model doubles the loads.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

# CELLS
# Scan flops and delay cells are left to the layout flow, which swaps and inserts them itself.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names, values and polarity, so that equivalence and sign-off pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set read_options [list -top $top]
foreach box $boxes {
    lappend read_options -blackbox $box
}
foreach value $parameters {
    lappend read_options -parameter $value
}
read_rtl {*}$read_options $sources
link_design

# Clock gates and clock muxes placed by the wrappers (instances u_cell) stay exactly as instantiated.
set placed_cells [get_cells -quiet *u_cell]
puts "synth.tcl: [llength $placed_cells] cells kept as placed: [lmap cell $placed_cells {get_full_name $cell}]"
if {[llength $placed_cells]} {
    set_dont_touch $placed_cells
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort $effort -stages $out/stages
write_hints $out/hints

# RESULTS
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_check_types > $out/reports/design_rules.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist $out/synth.v
