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
    error "fsd_top.sdc: unknown mode $sdc_mode"
}

# clocks
set func_period [fsd_sdc_setting CLK_PERIOD 909]
if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set pclk_period 10000
    set clk_setup_margin 300
    set pclk_setup_margin 300
} else {
    set clk_period $func_period
    set pclk_period 5000
    set clk_setup_margin 27.3
    set pclk_setup_margin 150
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $clk_setup_margin [get_clocks clk]
set_clock_uncertainty -setup $pclk_setup_margin [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set_load 5 [all_outputs]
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
set pclk_reference [at_mean_arrival pclk]

# r load stream
fsd_port_budget $clk_reference $clk_period 0.50 s_rld_*

# received vector stream
fsd_port_budget $clk_reference $clk_period 0.45 s_rxv_*

# llr stream
fsd_port_budget $clk_reference $clk_period 0.40 m_llr_*

# apb
fsd_port_budget $pclk_reference $pclk_period 0.40 apb_*

# test ports; scan_en leaves the engines time for their trees
# The register block's flops shift on pclk in a chain of their own, the
# first of the top's six (scan_in[24] to scan_out[24]), so its ports are
# timed against pclk and stay out of the clk and pclk crossing bounds.
set pclk_scan_ports {scan_in[24] scan_out[24]}
set clk_scan_ports {}
foreach port [get_ports scan_*] {
    if {[get_full_name $port] ni $pclk_scan_ports} {
        lappend clk_scan_ports [get_full_name $port]
    }
}
fsd_port_budget $clk_reference $clk_period 0.30 $clk_scan_ports
fsd_port_budget $pclk_reference $pclk_period 0.30 $pclk_scan_ports
fsd_port_budget $clk_reference $clk_period 0.30 test_mode
if {$sdc_mode ne "shift"} {
    # scan_in carries data only while shifting at 100 MHz, which the shift
    # mode times, so its setup is cut at the functional period; hold stays
    set_false_path -setup -from [get_ports scan_in*]
    # scan_out is sampled only while shifting, so its setup at the
    # functional period is cut as well; hold stays
    set_false_path -setup -to [get_ports scan_out*]
}
if {$sdc_mode eq "free"} {
    # scan_en switches only between shift and capture, both at the shift
    # period, so the flow does not time its setup at the functional period
    set_false_path -setup -from [get_ports scan_en]
}

# asynchronous inputs and clock crossings
set crossing_bound $func_period

# rst_n and presetn are asynchronous at the pin and reach only the first stages
# of their reset synchronizers: bound the wire to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
# an asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous in mission mode. Every crossing ends at a
# synchronizer or at a register that a synchronized handshake qualifies, so
# one core period bounds the skew between data and request.
if {$sdc_mode ne "shift"} {
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
    # the same bound for status and acknowledge, from clk to pclk
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
}

# In scan test the tester drives both clocks in phase from one edge, so shift
# mode times every path between them as synchronous, scan_en into the pclk
# chain among them. The flow keeps their hold timed too, with the edges
# aligned as in test, so that it repairs it.
if {$sdc_mode eq "func"} {
    # no hold relation exists between asynchronous clocks
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    # no hold relation exists between asynchronous clocks
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
