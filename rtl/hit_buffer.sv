// Hit buffer

module hit_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        read_pending;

  // Keep the write port's clock free
  // The writer fills a word in 95% of the workload's cycles, and the gate's
  // enable would take the head engines' late read request.
  sram_512x32 #(
    .GATE_WRITE(1'b0)
  ) u_sram (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_data)
  );

  // Capture read data
  // The macro drives its output after the falling edge, so this register
  // is placed beside the macro and gets half a cycle.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
