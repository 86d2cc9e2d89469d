source /opt/signoff/sdc.tcl

# settings from the caller
proc fsd_sdc_setting {name default} {
    foreach source [list ::$name ::env($name)] {
        if {[info exists $source]} { return [set $source] }
    }
    return $default
}

# Without SIGNOFF_MODE the constraints are those of the flow: func timing with
# scan_en and test_mode left free, so that shift paths get hold repair.
set sdc_mode [fsd_sdc_setting SIGNOFF_MODE free]
if {$sdc_mode ni {free func shift}} {
    error "fsd_engine.sdc: unknown mode $sdc_mode"
}

# clock
if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set clk_setup_margin 300
} else {
    set clk_period [fsd_sdc_setting CLK_PERIOD 909]
    set clk_setup_margin 27.3
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_margin [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only (tt, 0.7 V, 25 C) and serve every corner,
# so their delays get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# scan enable
# test_mode has no load in the RTL, so it takes no case analysis.
# Shift mode leaves scan_en free, so that its assertion before the first
# shift edge and its release before the capture edge are timed at the shift
# period, into every scan flop and the clock gates' test enables.
if {$sdc_mode eq "func"} {
    # func: scan_en is low in mission mode
    set_case_analysis 0 [get_ports scan_en]
}

# port environment
# A north-row engine's outputs cross the south-row engine on M7 before the
# top can buffer them, about 140 um that extracted at 26 to 27 fF.  At 5 fF
# their drivers were sized too small and broke the slew limit at the top.
set_load 35 [all_outputs]
if {![fsd_sdc_setting SDC_VIEWS 0]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
proc fsd_port_budget {reference period share pattern} {
    set budget [expr {$share * $period}]
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}
set clk_reference [at_mean_arrival clk]

# Every data port is registered in the engine and at the top's end, with up to
# 350 um of buffered wire between. Outside the engine gets 60% of the period
# (clock to output, the wire and the far setup), inside 40% (port buffer, the
# local wire and setup, or clock to output and the buffer).
fsd_port_budget $clk_reference $clk_period 0.60 rld_*
fsd_port_budget $clk_reference $clk_period 0.60 rxv_*
fsd_port_budget $clk_reference $clk_period 0.60 llr_*
fsd_port_budget $clk_reference $clk_period 0.60 cfg_*
fsd_port_budget $clk_reference $clk_period 0.60 eng_ready
fsd_port_budget $clk_reference $clk_period 0.60 sts_*

# rst_n comes from the top's reset pipeline, a register like any other
fsd_port_budget $clk_reference $clk_period 0.60 rst_n

# test ports; scan_en needs time for its tree
fsd_port_budget $clk_reference $clk_period 0.30 scan_*
fsd_port_budget $clk_reference $clk_period 0.30 test_mode
