// =============================================================================
// cells_no_units.v : flat netlist whose cells carry no unit name
// =============================================================================

module bgs_top (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire _001_;
 wire _002_;

 INVx1_ASAP7_75t_R _003_ (.A(data_in),
    .Y(_001_));
 DFFHQNx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(clk),
    .D(_001_),
    .QN(_002_));
 BUFx2_ASAP7_75t_R output1 (.A(_002_),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0 ();
endmodule
