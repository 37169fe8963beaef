# Becard-AFC top level constraints

# Select the mode from AFC_MODE: func, shift, bist, or flow for synthesis and
# layout, which times func with scan_en left free so that shift paths get hold repair.
set afc_mode flow
if {[info exists ::env(AFC_MODE)]} {
  set afc_mode $::env(AFC_MODE)
}
if {$afc_mode ni {func shift bist flow}} {
  error "afc.sdc: unknown mode $afc_mode"
}

# Core clock
set afc_clk_period 943
if {$afc_mode eq "shift"} {
  set afc_clk_period 10000
}
create_clock -name clk -period $afc_clk_period [get_ports clk]

# Test clock
create_clock -name tck -period 20000 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan_en and test_mode low in the functional modes, so that scan muxes, clock
# gate test enables and the reset synchronizer bypass stay out of their paths.
if {$afc_mode in {func bist}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Hold both high while scan shifts, so that every chain is one shift register.
if {$afc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
# Hold test_mode low in the flow, because it only changes when the part is tested.
if {$afc_mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Reference for port budgets
source /opt/signoff/sdc.tcl
set afc_clk_ref [at_mean_arrival clk]
set afc_tck_ref [at_mean_arrival tck]

# Command stream
set afc_cmd_in [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$afc_clk_ref -max 500 $afc_cmd_in
set_input_delay {*}$afc_clk_ref -min 0 $afc_cmd_in
set_output_delay {*}$afc_clk_ref -max 500 [get_ports cmd_ready]
set_output_delay {*}$afc_clk_ref -min 0 [get_ports cmd_ready]

# AXI4 read master
set afc_axi_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rid[*]}]
set afc_axi_out [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arid[*] m_axi_rready}]
set_input_delay {*}$afc_clk_ref -max 375 $afc_axi_in
set_input_delay {*}$afc_clk_ref -min 0 $afc_axi_in
set_output_delay {*}$afc_clk_ref -max 375 $afc_axi_out
set_output_delay {*}$afc_clk_ref -min 0 $afc_axi_out

# Window lanes
set afc_lane_in [get_ports {lane*_credit}]
set afc_lane_out [get_ports {lane*_data[*] lane*_valid}]
set_input_delay {*}$afc_clk_ref -max 340 $afc_lane_in
set_input_delay {*}$afc_clk_ref -min 0 $afc_lane_in
set_output_delay {*}$afc_clk_ref -max 340 $afc_lane_out
set_output_delay {*}$afc_clk_ref -min 0 $afc_lane_out

# Scan ports, half the clock period each side
set afc_scan_budget [expr {0.5 * $afc_clk_period}]
set afc_scan_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$afc_clk_ref -max $afc_scan_budget $afc_scan_in
set_input_delay {*}$afc_clk_ref -min 0 $afc_scan_in
set_output_delay {*}$afc_clk_ref -max $afc_scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$afc_clk_ref -min 0 [get_ports {scan_out[*]}]

# The flow times func with scan_en free so that shift paths get hold repair. Scan
# inputs change only while the clock runs at the shift period: mode shift times them
# at 10 ns, and modes func and bist hold scan_en at 0. Give them ten core cycles
# here, so that repair spends nothing on paths that never run at the core period,
# and keep their hold checks as they are. The same holds for the slices' chain
# outputs, which reach scan_out through gates that scan_en closes in func and bist.
# The top's own chains end on core registers that drive scan_out in every mode, so
# those paths keep the functional budget: with ten cycles here, hold repair put
# 280 ps of buffers on one and sign-off found it 4.1 ps late in func (run
# top-route-13).
if {$afc_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_in[*]}]
  set afc_slice_chain_ends [get_pins -quiet -of_objects [get_cells -quiet u_slice*] -filter "name =~ scan_out*"]
  if {[llength $afc_slice_chain_ends]} {
    set_multicycle_path -setup 10 -through $afc_slice_chain_ends -to [get_ports {scan_out[*]}]
    set_multicycle_path -hold 9 -through $afc_slice_chain_ends -to [get_ports {scan_out[*]}]
  }
}

# Test access port
# The tester drives tms and tdi on the falling edge of tck and samples tdo on the
# rising edge, so the inputs arrive half a period late and tdo, launched on the
# falling edge, gets the first half of the remaining half period.
set_input_delay {*}$afc_tck_ref -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$afc_tck_ref -min 0 [get_ports {tms tdi}]
set_output_delay {*}$afc_tck_ref -max 5000 [get_ports tdo]
set_output_delay {*}$afc_tck_ref -min 0 [get_ports tdo]

# Core reset
# In mode shift test_mode bypasses the reset synchronizer and the tester drives
# rst_n like a scan input, so it gets the scan budget there.
if {$afc_mode eq "shift"} {
  set_input_delay {*}$afc_clk_ref -max $afc_scan_budget [get_ports rst_n]
  set_input_delay {*}$afc_clk_ref -min 0 [get_ports rst_n]
}
# Elsewhere rst_n is asynchronous. It clears the two synchronizer flops and, through
# the second one, gates cmd_ready and m_axi_rready at once, so bound it to one core
# period and drop its hold check.
if {$afc_mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] 943
  set_false_path -hold -from [get_ports rst_n]
}

# TAP reset
# trst_n clears the TAP, its copy of the read status flags and the two tck stages
# that feed the copy. A release near a tck edge is safe while tms is high, because
# at that edge each register it clears either loads its reset value or is a first
# synchronizer stage. The TAP stays in Test-Logic-Reset, where its registers load
# their reset values, and the copy and the second stage load the cleared stage
# ahead of them. Bound trst_n to one core period and drop its hold check.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 943
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and tck
# Every crossing ends in a two-flop synchronizer (BIST controls, request, acknowledge,
# status) or is the fail record, which is held from before its request rises until
# the acknowledge returns. Bound the skew between bits to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 943
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 943
# Drop hold across the crossings, which the bound above replaces.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
