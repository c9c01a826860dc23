package reset_probe_pkg;

  event        in_reset;
  event        out_of_reset;
  int unsigned gates;
  int unsigned memories;
  int unsigned failures;

endpackage

// Bound into every clock gate and SRAM of the netlist. A clock gate must be
// open while its domain is in reset, or the registers behind it never see the
// synchronous reset; after reset its enable and the SRAM's enables and
// addresses must be known.
module reset_probe #(
  parameter int WIDTH = 1,
  parameter bit GATE = 1'b0
) (
  input logic [WIDTH-1:0] control
);

  int unsigned unknown;

  initial begin
    unknown = 0;
    if (GATE) begin
      reset_probe_pkg::gates++;
    end else begin
      reset_probe_pkg::memories++;
    end
  end

  always @(reset_probe_pkg::in_reset) begin
    if (GATE && control !== 1'b1) begin
      reset_probe_pkg::failures++;
      $display("%m: clock gate enable %b in reset, not 1", control);
    end
  end

  always @(reset_probe_pkg::out_of_reset) begin
    if ($isunknown(control)) begin
      reset_probe_pkg::failures++;
      unknown++;
      if (unknown == 1) begin
        $display("%m: %b after reset", control);
      end
    end
  end

endmodule

// every kit clock gate reaches its RVT model, through the flavour wrappers too
bind ICGx1_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind ICGx2_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind ICGx2p67DC_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind ICGx3_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind ICGx4_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind ICGx4DC_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind ICGx5_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind ICGx5p33DC_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind ICGx6p67DC_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind ICGx8DC_ASAP7_75t_R reset_probe #(.GATE(1'b1)) probe (.control(ENA));
bind fakeregfile_128x64 reset_probe #(.WIDTH(16)) probe (.control({wen_in, ren_in, waddr_in, raddr_in}));
