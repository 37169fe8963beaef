# Becard-AFC slice constraints

# Select the mode from AFC_MODE: func, shift, bist, or flow for synthesis and
# layout, which times func with scan_en and the BIST select left free.
set afc_mode flow
if {[info exists ::env(AFC_MODE)]} {
  set afc_mode $::env(AFC_MODE)
}
if {$afc_mode ni {func shift bist flow}} {
  error "afc_slice.sdc: unknown mode $afc_mode"
}

# Core clock
set afc_clk_period 943
if {$afc_mode eq "shift"} {
  set afc_clk_period 10000
}
create_clock -name clk -period $afc_clk_period [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAMs by 10%, because they have a typical view only. Their arcs
# move toward the pessimistic side and their setup and hold checks grow, since
# the late factor scales the setup checks and the early one the hold checks.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
# Hold scan_en and test_mode low in the functional modes, so that scan muxes and
# clock gate test enables stay out of their paths.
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

# BIST select
# Find the select register of the SRAM input muxes by name. A flop with only QN
# stores the value inverted at its pin, so the held value follows the pin.
set afc_select_value [dict get {func 0 bist 1 shift {} flow {}} $afc_mode]
set afc_select_pins {}
foreach afc_cell [all_registers -cells] {
  if {[string match *bist_sel* [get_full_name $afc_cell]]} {
    foreach afc_pin [get_pins -of_objects $afc_cell -filter "direction == output"] {
      lappend afc_select_pins $afc_pin
    }
  }
}
if {$afc_select_value ne "" && [llength $afc_select_pins] == 0} {
  error "afc_slice.sdc: no BIST select register found"
}
foreach afc_pin $afc_select_pins {
  set afc_inverted [string match *N [get_name $afc_pin]]
  # Hold the BIST select at 0 in func and at 1 in bist, so that each mode times
  # only its own side of the SRAM input muxes.
  if {$afc_select_value ne ""} {
    set_case_analysis [expr {$afc_select_value ^ $afc_inverted}] $afc_pin
  }
}

# Port drivers and loads
# Leave the clock port undriven while block timing views are written
# (AFC_VIEWS=1), because a view counts the clock driver into every arc.
if {[info exists ::env(AFC_VIEWS)] && $::env(AFC_VIEWS) eq "1"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Reference for port budgets
source /opt/signoff/sdc.tcl
set afc_clk_ref [at_mean_arrival clk]

# East-west buses
# A bus launched by a top stage register reaches the slice 37% into the usable
# cycle (period less setup uncertainty), a feedthrough takes the next 26%, and a
# bus output must leave 37% before the end. The feedthrough share follows from the
# two port delays.
set afc_bus_budget [expr {0.37 * ($afc_clk_period - 28)}]
set afc_bus_in [get_ports {rst_n dsp_west_i[*] ret_west_i[*] rcr_west_i[*] req_east_i[*] dcr_east_i[*]}]
set afc_bus_out [get_ports {dsp_east_o[*] ret_east_o[*] rcr_east_o[*] req_west_o[*] dcr_west_o[*]}]
set_input_delay {*}$afc_clk_ref -max $afc_bus_budget $afc_bus_in
set_input_delay {*}$afc_clk_ref -min 0 $afc_bus_in
set_output_delay {*}$afc_clk_ref -max $afc_bus_budget $afc_bus_out
set_output_delay {*}$afc_clk_ref -min 0 $afc_bus_out

# Slice index
# slice_id is tied at the top and never changes, so its budget covers only a tie
# cell and a short wire.
set_input_delay {*}$afc_clk_ref -max 50 [get_ports {slice_id[*]}]
set_input_delay {*}$afc_clk_ref -min 0 [get_ports {slice_id[*]}]

# Window lane
set_input_delay {*}$afc_clk_ref -max 340 [get_ports lane_credit]
set_input_delay {*}$afc_clk_ref -min 0 [get_ports lane_credit]
set_output_delay {*}$afc_clk_ref -max 340 [get_ports {lane_data[*] lane_valid}]
set_output_delay {*}$afc_clk_ref -min 0 [get_ports {lane_data[*] lane_valid}]

# Scan ports
# The top gives scan ports half the clock period each side. The slice takes 60%
# of it as its outside delay, which leaves a tenth of the period for the top's
# wires on each side.
set afc_scan_budget [expr {0.6 * $afc_clk_period}]
set afc_scan_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$afc_clk_ref -max $afc_scan_budget $afc_scan_in
set_input_delay {*}$afc_clk_ref -min 0 $afc_scan_in
set_output_delay {*}$afc_clk_ref -max $afc_scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$afc_clk_ref -min 0 [get_ports {scan_out[*]}]

# The flow times func with scan_en free so that shift paths get hold repair. Scan
# ports change only while the clock runs at the shift period: mode shift times them
# at 10 ns, and modes func and bist hold scan_en at 0. Give them ten core cycles
# here, so that repair spends nothing on paths that never run at the core period,
# and keep their hold checks as they are.
if {$afc_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
}
