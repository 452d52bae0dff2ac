// Serializer macro behavioural model

/* verilator lint_off DECLFILENAME */
/* verilator lint_off ZERODLY */

module eoc_serializer (
  input  logic        ref_clk,
  output logic        clk_out,
  input  logic [63:0] lane_data,
  output logic [3:0]  link_p,
  output logic [3:0]  link_n
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime     last_edge;
  realtime     period;
  logic        edge_seen;
  logic        frame_captured;
  logic [63:0] captured_frame;
  logic [63:0] sending_frame;

  // Pass the reference clock through
  assign clk_out = ref_clk;

  assign link_n = ~link_p;

  // Capture a frame and send the previous one
  // The capture runs before the design's registers update at this edge, as
  // a flop would sample. Each lane then sends its 16 bits most significant
  // first, one bit per sixteenth of the last measured period.
  initial begin : serialize
    last_edge = 0.0;
    period = 0.0;
    edge_seen = 1'b0;
    frame_captured = 1'b0;
    captured_frame = '0;
    sending_frame = '0;
    link_p = 4'b0000;

    forever begin
      @(posedge clk_out);
      if (edge_seen) begin
        period = $realtime - last_edge;
      end
      last_edge = $realtime;
      edge_seen = 1'b1;
      sending_frame = captured_frame;
      captured_frame = lane_data;

      if (frame_captured && period > 0.0) begin
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
          for (int lane = 0; lane < 4; lane++) begin
            link_p[lane] = sending_frame[16 * lane + bit_index];
          end
          if (bit_index > 0) begin
            #(period / 16.0);
          end
        end
      end
      frame_captured = 1'b1;
    end
  end

  // Check lane_data changes only at clk_out edges
  always @(lane_data) begin : check_window
    if (edge_seen && ($realtime != last_edge)) begin
      $error("eoc_serializer: lane_data changed %0.3f ns after the clk_out edge at %0.3f ns",
             $realtime - last_edge, last_edge);
    end
  end

endmodule
