// RTL
rtl/readout_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_1p_512x32.sv
rtl/sram_2p_512x32.sv
rtl/sample_capture.sv
rtl/window_control.sv
rtl/tone_lane.sv
rtl/point_serializer.sv
rtl/kernel_unit.sv
rtl/averager.sv
rtl/drain_control.sv
rtl/ring_node.sv
rtl/config_fifo.sv
rtl/config_registers.sv
rtl/readout.sv

// kit models: the SRAM macros in their functional form, and the clock gate cell
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

// bench
tb/readout_model.sv
tb/readout_tb.sv
