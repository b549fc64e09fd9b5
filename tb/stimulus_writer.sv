// =============================================================================
// stimulus_writer.sv : a model frame's stimulus for the cycle model
// =============================================================================

// Kept out of the sign-off benches, which write no files. Bound into
// bgs_tb_directed (model_frame) and bgs_tb_rate (rate_model), it writes the
// walker's configuration and every offset beat and feature word accepted
// while model_frame is set, with its cycle, to stimulus.txt under
// +stimulus_dir=DIR, which must exist. Without the plusarg it writes nothing.
module stimulus_writer
  import bgs_tb_pkg::*;
(
  input logic        clk,
  input longint      cycle,
  input bit          model_frame,
  input pose_t       model_pose,
  input logic        offs_tvalid,
  input logic        offs_tready,
  input logic [63:0] offs_tdata,
  input logic        feat_tvalid,
  input logic        feat_tready,
  input logic        feat_tuser
);

  string dir;
  int    file;
  bit    written;

  initial begin
    file    = 0;
    written = 0;
    if ($value$plusargs("stimulus_dir=%s", dir)) begin
      file = $fopen({dir, "/stimulus.txt"}, "w");
      if (file == 0) $error("stimulus writer: cannot open %s/stimulus.txt", dir);
    end
  end

  // Configuration
  always @(posedge model_frame) begin
    pose_t pose;
    pose = model_pose;
    if (file != 0 && !written) begin
      $fdisplay(file, "C origin_x %0d", pose.origin_x);
      $fdisplay(file, "C origin_y %0d", pose.origin_y);
      $fdisplay(file, "C column_step_x %0d", pose.column_x);
      $fdisplay(file, "C column_step_y %0d", pose.column_y);
      $fdisplay(file, "C row_step_x %0d", pose.row_x);
      $fdisplay(file, "C row_step_y %0d", pose.row_y);
      $fdisplay(file, "C line_length %0d", pose.line_length);
      $fdisplay(file, "C prior_step %0d", pose.prior_step);
    end
    written = 1;
  end

  // Accepted words, sampled on the edge like the bench's drivers
  always @(posedge clk) begin
    if (file != 0 && model_frame) begin
      if (offs_tvalid && offs_tready)
        $fdisplay(file, "O %0d %016h", cycle, offs_tdata);
      if (feat_tvalid && feat_tready)
        $fdisplay(file, "F %0d %0d", cycle, feat_tuser);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
      if (!written) $error("stimulus writer: the run has no model frame");
    end
  end
endmodule

bind bgs_tb_directed stimulus_writer u_stimulus_writer (.*);
bind bgs_tb_rate stimulus_writer u_stimulus_writer (.*);
