// =============================================================================
// cells_truncated.v : flat netlist cut off inside a cell
// =============================================================================

module bgs_top (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire _001_;

 INVx1_ASAP7_75t_R \u_offset_queue.inverter  (.A(data_in),
    .Y(_001_));
 DFFHQNx1_ASAP7_75t_R \u_offset_queue.held$_DFF_P_  (.CLK(clk),
    .D(_001_
