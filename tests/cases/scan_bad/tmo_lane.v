// Planted faults: chain 0 holds a flop whose scan enable is tied low, chain 1 ends on the first stage
// of a synchronizer, and one scan flop is on no chain.
module tmo_lane (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire first_qn;
  wire stuck_qn;
  wire sync_qn;
  wire spare_qn;

  SDFHx1_ASAP7_75t_R first_q (.CLK(clk), .QN(first_qn), .D(rst_n), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R stuck_q (.CLK(clk), .QN(stuck_qn), .D(rst_n), .SE(1'b0), .SI(first_qn));
  SDFHx1_ASAP7_75t_R last_q (.CLK(clk), .QN(scan_out[0]), .D(rst_n), .SE(scan_en), .SI(stuck_qn));
  SDFHx1_ASAP7_75t_R \u_sync.q  (.CLK(clk), .QN(sync_qn), .D(scan_out[1]), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R \u_sync.meta  (.CLK(clk), .QN(scan_out[1]), .D(rst_n), .SE(scan_en), .SI(sync_qn));
  SDFHx1_ASAP7_75t_R spare_q (.CLK(clk), .QN(spare_qn), .D(rst_n), .SE(scan_en), .SI(rst_n));
endmodule
