module cpr_sample_ram
  import cpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2*SAMPLE_W*LANES-1:0] write_data,
  output logic [2*SAMPLE_W*LANES-1:0] read_data
);

  localparam int WORD_W = 2 * SAMPLE_W * LANES;
  localparam int ADDRESS_W = 7;
  localparam int MACRO_W = 64;

  logic [ADDRESS_W-1:0] write_address_q;
  logic [ADDRESS_W-1:0] read_address;
  logic [MACRO_W-1:0]   macro_data;

  // one word per cycle, read back D_MEM cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_q <= '0;
    end else begin
      write_address_q <= write_address_q + ADDRESS_W'(1);
    end
  end

  assign read_address = write_address_q - ADDRESS_W'(D_MEM);

  fakeregfile_128x64 u_memory (
    .wclk(clk),
    .rclk(clk),
    .waddr_in(write_address_q),
    .raddr_in(read_address),
    .wen_in(1'b1),
    .ren_in(1'b1),
    .wdata_in(MACRO_W'(write_data)),
    .wmask_in({MACRO_W{1'b1}}),
    .rdata_out(macro_data)
  );

  // registered beside the macro before any logic
  always_ff @(posedge clk) begin
    read_data <= macro_data[WORD_W-1:0];
  end

endmodule
