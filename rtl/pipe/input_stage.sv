module input_stage #(
  parameter int XBAR_LANES = 64
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               ptr_valid,
  input  logic               ptr_slot,
  input  logic [9:0]         ptr_addr,
  input  logic [1:0]         ptr_count,
  input  logic [15:0]        ptr_tag,

  input  logic               wr_valid,
  input  logic [2:0]         wr_sel,
  input  logic [7:0]         wr_addr,
  input  logic [255:0]       wr_data,

  output logic               lookup_valid,
  output logic [1:0]         lookup_first,
  output logic [1:0]         lookup_count,
  output logic [15:0]        lookup_tag,

  output logic               write_valid,
  output logic [2:0]         write_select,
  output logic [5:0]         write_index,
  output logic [255:0]       write_data,

  output logic [3:0]         bank_enable,
  output logic [3:0]         bank_write,
  output logic [3:0][7:0]    bank_address
);

  logic       accept;
  logic [9:0] lookup_granule;
  logic       write_clk;
  logic [7:0] write_address;
  logic [7:0] row;
  logic [7:0] next_row;

  // pointer acceptance
  generate
    if (XBAR_LANES == 64) begin : g_every_cycle
      assign accept = ptr_valid;
    end
    else begin : g_every_other_cycle
      // A record needs two crossbar passes, so a pointer arriving in the
      // cycle after an accepted one is dropped.
      assign accept = ptr_valid & ~lookup_valid;
    end
  endgenerate

  // input registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
      write_valid <= 1'b0;
    end
    else begin
      lookup_valid <= accept;
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_granule <= ptr_addr;
    lookup_count <= ptr_count;
    lookup_tag <= ptr_tag;
  end

  clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (wr_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_select <= wr_sel;
    write_address <= wr_addr;
    write_data <= wr_data;
  end

  // writes only in empty update slots
  // The reset pin comes from a register of the level above, which is unknown
  // before its first clock. The rule therefore holds from the second edge
  // that samples the pin high: at the first edge $past has no sampled value
  // and gives the type's initial value, never a 1.
  always @(posedge core_clk) begin
    if (core_rst_n && wr_valid) begin
      assert ($past(core_rst_n) !== 1'b1 || (ptr_slot && !ptr_valid));
    end
  end

  // bank addressing
  assign lookup_first = lookup_granule[1:0];
  assign write_index = write_address[5:0];
  assign row = lookup_granule[9:2];
  assign next_row = row + 8'd1;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic [1:0] BANK = 2'(bank);

    logic       wraps;
    logic [1:0] offset;
    logic       holds_granule;

    assign {wraps, offset} = {1'b0, BANK} - {1'b0, lookup_first};
    assign holds_granule = offset <= lookup_count;

    assign bank_write[bank] = write_valid & (write_select == 3'(bank));
    assign bank_enable[bank] = (lookup_valid & holds_granule) | bank_write[bank];

    always_comb begin
      if (write_valid) begin
        bank_address[bank] = write_address;
      end
      else if (wraps) begin
        bank_address[bank] = next_row;
      end
      else begin
        bank_address[bank] = row;
      end
    end
  end

endmodule
