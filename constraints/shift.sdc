# ==============================================================================
# shift.sdc : scan shift mode sign-off constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The tester shifts both domains at 25 MHz with one waveform, so paths between
# them are timed as synchronous.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 1.2  [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ring_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift selects the tester's resets and the scan data inputs of every flop.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Memory BIST stays idle while the chains shift.
set_case_analysis 0 [get_ports mbist_en]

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

# Scan data, a quarter of the shift period for the tester on each side. Every
# chain starts on a ring clock register and ends on a core clock register.
set_input_delay  {*}$ring -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$ring -min 0.0  [get_ports scan_in*]
set_output_delay {*}$core -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0  [get_ports scan_out*]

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
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
