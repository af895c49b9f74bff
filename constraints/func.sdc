# ==============================================================================
# func.sdc : functional mode sign-off constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 7.27 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ring_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional operation holds test mode and scan shift off. mbist_en stays
# free: it is a synchronous input whose only load is the BIST enable register,
# and its budget is timed here.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set clock_ports [get_ports {clk ring_clk}]
set data_inputs [get_ports {pix_in_* fb_in_* ring_in_* rst_n ring_rst_n test_mode scan_en scan_in* mbist_en}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

# Each output drives about 200 um of Metal3 to Metal5 on the chip and one
# drive 4 receiver, 0.05 pF at the slow corner.
set_load 0.05 [get_ports pix_out_*]
set_load 0.05 [get_ports fb_out_*]
set_load 0.05 [get_ports ring_out_*]
set_load 0.05 [get_ports {scan_out* mbist_done mbist_fail}]

# ------------------------------------------------------------------------------
# Transition limits
# ------------------------------------------------------------------------------
# A sixth of the core period on data, and on the clock tree the typical
# corner's 150 ps at register clock pins scaled to the slow corner.
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.23 [all_clocks]

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Pixel interface
set_input_delay  {*}$core -max 2.9 [get_ports pix_in_*]
set_input_delay  {*}$core -min 0.0 [get_ports pix_in_*]
set_output_delay {*}$core -max 3.3 [get_ports pix_out_*]
set_output_delay {*}$core -min 0.0 [get_ports pix_out_*]

# Frame-buffer bus
set_input_delay  {*}$core -max 3.6 [get_ports fb_in_*]
set_input_delay  {*}$core -min 0.0 [get_ports fb_in_*]
set_output_delay {*}$core -max 3.6 [get_ports fb_out_*]
set_output_delay {*}$core -min 0.0 [get_ports fb_out_*]

# Register ring
set_input_delay  {*}$ring -max 9.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 9.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Scan data. Every chain starts on a ring clock register and ends on a core
# clock register, so each scan input is referred to ring_clk and each scan
# output to clk.
set_input_delay  {*}$ring -max 3.6 [get_ports scan_in*]
set_input_delay  {*}$ring -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.6 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Test and memory BIST controls
set_input_delay  {*}$core -max 3.6 [get_ports {test_mode scan_en mbist_en}]
set_input_delay  {*}$core -min 0.0 [get_ports {test_mode scan_en mbist_en}]
set_output_delay {*}$core -max 3.6 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail}]

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------
# Each reset port is asynchronous to both clocks and, outside test mode, lands
# only on the first stage of its own domain's two-flop synchronizer, which
# synchronizes assertion and release alike. One core period bounds the wire to
# that stage. In test mode the port drives the registers' synchronous reset
# logic through the bypass mux instead, which the same bound covers.
set_max_delay -ignore_clock_latency 7.27 -from [get_ports {rst_n ring_rst_n}]

# The synchronizer samples an asynchronous level, so the ports have no hold
# relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Into the ring domain: the Gray pointers of both FIFOs, the read FIFO's
# words, the core's synchronized reset, the FIFO reset level and the
# lost-command acknowledge. Each lands on a two-flop synchronizer, or is a
# FIFO word read only after its pointer has passed one. One core period keeps
# the bits of each pointer within one cycle of each other.
set_max_delay -ignore_clock_latency 7.27 -from [get_clocks clk] -to [get_clocks ring_clk]

# Into the core domain: the same kinds of signal in the other direction, with
# the command FIFO's words and the lost-command request, under the same bound.
set_max_delay -ignore_clock_latency 7.27 -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks are asynchronous and every crossing above is sampled by a
# synchronizer or held until its pointer has been synchronized, so hold has no
# meaning between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
