# Wrangel-TLC in a top, at-speed capture mode (ps, fF)
source [file join [file dirname [info script]] wrangel_arrival.tcl]

# Clocks at the top's ports
create_clock -name clk_est -period 888.889 [get_ports clk_est]
create_clock -name clk_smp -period 1017.253 [get_ports clk_smp]
create_clock -name pclk -period 5000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Setup uncertainty at 3% of each period
set_clock_uncertainty -setup 26.667 [get_clocks clk_est]
set_clock_uncertainty -setup 30.518 [get_clocks clk_smp]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagated clocks
# The model adds the block's own insertion, from its clock tree paths, only to a propagated clock.
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The block's timing model carries its own derates, so its instance gets none here.
set_timing_derate -early -cell_delay 1.0 [get_cells u_tlc]
set_timing_derate -late -cell_delay 1.0 [get_cells u_tlc]

# Drivers and loads
# Clock ports stay ideal, since the model counts the block's insertion from the edge at its clock pins.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx_in_* tx_ref_* psel penable pwrite paddr* pwdata* scan_in* scan_en test_mode rst_smp_n rst_est_n presetn}]
set_load 4 [all_outputs]

# At-speed capture
# test_mode high puts scan_clk on the block's pclk tree and the reset ports on every register.
set_case_analysis 1 [get_ports test_mode]
# scan_en low lets each OCC pass two pulses of its fast clock and selects functional data.
set_case_analysis 0 [get_ports scan_en]

# Receive in and receive out
# The RX DFE's registers are clocked with the block's reference register, so each budget is shifted
# by that register's arrival: inputs arrive that much later and outputs are captured that much later.
set_input_delay -clock clk_smp -max [expr {410 + [block_arrival capture clk_smp late]}] [get_ports rx_in_*]
set_input_delay -clock clk_smp -min [expr {0 + [block_arrival capture clk_smp early]}] [get_ports rx_in_*]
set_output_delay -clock clk_smp -max [expr {410 - [block_arrival capture clk_smp late]}] [get_ports rx_out_*]
set_output_delay -clock clk_smp -min [expr {0 - [block_arrival capture clk_smp early]}] [get_ports rx_out_*]

# Transmit reference
set_input_delay -clock clk_smp -max [expr {560 + [block_arrival capture clk_smp late]}] [get_ports tx_ref_*]
set_input_delay -clock clk_smp -min [expr {0 + [block_arrival capture clk_smp early]}] [get_ports tx_ref_*]

# APB and interrupt, on scan_clk with the block's pclk tree
set_input_delay -clock scan_clk -max [expr {2500 + [block_arrival capture scan_clk late]}] [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay -clock scan_clk -min [expr {0 + [block_arrival capture scan_clk early]}] [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay -clock scan_clk -max [expr {2500 - [block_arrival capture scan_clk late]}] [get_ports {prdata* pready pslverr irq}]
set_output_delay -clock scan_clk -min [expr {0 - [block_arrival capture scan_clk early]}] [get_ports {prdata* pready pslverr irq}]

# Scan inputs, a quarter of the scan_clk period on the tester side
set_input_delay -clock scan_clk -max [expr {2500 + [block_arrival capture scan_clk late]}] [get_ports {scan_in* scan_en test_mode}]
set_input_delay -clock scan_clk -min [expr {0 + [block_arrival capture scan_clk early]}] [get_ports {scan_in* scan_en test_mode}]

# Scan outputs, observed only while shifting. Here each chain's last register is held to its own domain's clock with no budget.
set_output_delay 0 -clock clk_est [get_ports scan_out*]
set_output_delay 0 -clock clk_smp -add_delay [get_ports scan_out*]
set_output_delay 0 -clock scan_clk -add_delay [get_ports scan_out*]
# The tester reads scan_out only while shifting, so outside shift it gets one scan_clk period.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
# Hold of scan_out, bounded above instead.
set_false_path -hold -to [get_ports scan_out*]

# Crossings into clk_est
# The block's crossings are synchronizers or data held stable by a handshake, and its pclk domain runs on scan_clk here, so the flight is bounded by one clk_est period with no hold check. The model keeps the arcs of those that start or end at a port.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks {clk_smp scan_clk}] -to [get_clocks clk_est]
# Hold of the crossings into clk_est, bounded above instead.
set_false_path -hold -from [get_clocks {clk_smp scan_clk}] -to [get_clocks clk_est]

# Crossings into clk_smp
# Bounded by one clk_est period, as above.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks {clk_est scan_clk}] -to [get_clocks clk_smp]
# Hold of the crossings into clk_smp, bounded above instead.
set_false_path -hold -from [get_clocks {clk_est scan_clk}] -to [get_clocks clk_smp]

# Crossings into scan_clk
# Bounded by one clk_est period, as above.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks {clk_est clk_smp}] -to [get_clocks scan_clk]
# Hold of the crossings into scan_clk, bounded above instead.
set_false_path -hold -from [get_clocks {clk_est clk_smp}] -to [get_clocks scan_clk]

# Scan inputs outside shift
# scan_en is 0 here, so scan_in reaches only SI pins that no flop takes, and the tester holds it steady. The bound is one scan_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# Hold of scan_in, bounded above instead.
set_false_path -hold -from [get_ports scan_in*]

# Resets, timed by the max delays below
set_input_delay 0 -clock clk_smp [get_ports rst_smp_n]
set_input_delay 0 -clock clk_est [get_ports rst_est_n]
set_input_delay 0 -clock scan_clk [get_ports presetn]

# Each reset is asynchronous to its clock and reaches every register of its domain through the test-mode bypass, so it gets one period of its functional domain and no hold check.
set_max_delay 1017.253 -ignore_clock_latency -from [get_ports rst_smp_n]
# Hold of rst_smp_n, bounded above instead.
set_false_path -hold -from [get_ports rst_smp_n]
# One clk_est period for rst_est_n.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_est_n]
# Hold of rst_est_n, bounded above instead.
set_false_path -hold -from [get_ports rst_est_n]
# One pclk period for presetn.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# Hold of presetn, bounded above instead.
set_false_path -hold -from [get_ports presetn]
