module broadcast_site (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic         load,
  input  logic [2:0]   load_sel,
  input  logic [7:0]   load_addr,
  input  logic [255:0] load_data,

  input  logic         pointer_valid,
  input  logic         pointer_slot,

  output logic         pending,
  output logic         wr_valid,
  output logic [2:0]   wr_sel,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data
);

  logic data_clk;
  logic deliver;
  logic refused;

  // site word
  clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_sel <= load_sel;
    wr_addr <= load_addr;
    wr_data <= load_data;
  end

  // delivery in an update slot
  // core_rst_n is the registered copy, so it shows the port's reset of the cycle before. Delivery
  // waits while it is low, because the pointer register then clears its slot flag and the
  // partition would see wr_valid outside a slot. A slot in the first cycle of a reset at the port
  // still delivers here. The partition takes its reset from the same copy, which is low when the
  // write reaches it, and drops the write. The site is then pending again (refused), so the write
  // goes out in a later slot or is cleared with the site by the port reset.
  assign deliver = pending && pointer_slot && !pointer_valid && core_rst_n;
  assign refused = wr_valid && !core_rst_n;

  always_ff @(posedge core_clk) begin
    if (port_reset)
      pending <= 1'b0;
    else if (load || refused)
      pending <= 1'b1;
    else if (deliver)
      pending <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (port_reset)
      wr_valid <= 1'b0;
    else
      wr_valid <= deliver;
  end

endmodule
