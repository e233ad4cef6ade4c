module encap_pipe #(
  parameter int XBAR_LANES = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ptr_valid,
  input  logic         ptr_slot,
  input  logic [9:0]   ptr_addr,
  input  logic [1:0]   ptr_count,
  input  logic [15:0]  ptr_tag,

  input  logic         wr_valid,
  input  logic [2:0]   wr_sel,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,

  output logic         hdr_valid,
  output logic [511:0] hdr_data,
  output logic [63:0]  hdr_mask,
  output logic [15:0]  hdr_tag,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int PASSES = 64 / XBAR_LANES;

  logic                       lookup_valid;
  logic [1:0]                 lookup_first;
  logic [1:0]                 lookup_count;
  logic [15:0]                lookup_tag;
  logic                       write_valid;
  logic [2:0]                 write_select;
  logic [5:0]                 write_index;
  logic [255:0]               write_data;
  logic [3:0]                 bank_enable;
  logic [3:0]                 bank_write;
  logic [3:0][7:0]            bank_address;
  logic [3:0][63:0]           bank_read_data;
  logic [3:0][5:0]            bank_index;

  logic                       read_valid;
  logic [3:0]                 first_bank;
  logic                       record_valid;
  logic [31:0][7:0]           record_data;
  logic [15:0]                record_tag;

  logic [1:0]                 profile_enable;
  logic [1:0]                 profile_write;
  logic [5:0]                 profile_address;
  logic [255:0]               profile_write_data;
  // spare profile bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]               profile_read_data0;
  logic [255:0]               profile_read_data1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [PASSES-1:0]          pass_valid;
  logic [XBAR_LANES-1:0][5:0] lane_select;
  logic [XBAR_LANES-1:0]      lane_mask;
  logic [5:0]                 record_length;
  logic [31:0][7:0]           record_bytes;
  logic [63:0]                header_mask;
  logic [15:0]                header_tag;
  logic [XBAR_LANES-1:0][7:0] lane_data;

  // input registers and bank addressing
  input_stage #(
    .XBAR_LANES (XBAR_LANES)
  ) u_input (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .ptr_valid      (ptr_valid),
    .ptr_slot       (ptr_slot),
    .ptr_addr       (ptr_addr),
    .ptr_count      (ptr_count),
    .ptr_tag        (ptr_tag),
    .wr_valid       (wr_valid),
    .wr_sel         (wr_sel),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .lookup_valid   (lookup_valid),
    .lookup_first   (lookup_first),
    .lookup_count   (lookup_count),
    .lookup_tag     (lookup_tag),
    .write_valid    (write_valid),
    .write_select   (write_select),
    .write_index    (write_index),
    .write_data     (write_data),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address)
  );

  // record banks
  record_bank_ram u_bank0 (
    .clk   (core_clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (write_data[63:0]),
    .rdata (bank_read_data[0])
  );

  record_bank_ram u_bank1 (
    .clk   (core_clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (write_data[63:0]),
    .rdata (bank_read_data[1])
  );

  record_bank_ram u_bank2 (
    .clk   (core_clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (write_data[63:0]),
    .rdata (bank_read_data[2])
  );

  record_bank_ram u_bank3 (
    .clk   (core_clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata (write_data[63:0]),
    .rdata (bank_read_data[3])
  );

  // rotate and zero
  record_stage u_record (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_first   (lookup_first),
    .lookup_count   (lookup_count),
    .lookup_tag     (lookup_tag),
    .bank_read_data (bank_read_data),
    .read_valid     (read_valid),
    .first_bank     (first_bank),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_tag     (record_tag)
  );

  // profile index from record byte 0
  for (genvar bank = 0; bank < 4; bank++) begin : g_index
    assign bank_index[bank] = bank_read_data[bank][5:0];
  end

  profile_access u_profile_access (
    .core_clk           (core_clk),
    .scan_en            (scan_en),
    .write_valid        (write_valid),
    .write_select       (write_select),
    .write_index        (write_index),
    .write_data         (write_data),
    .read_valid         (read_valid),
    .first_bank         (first_bank),
    .bank_index         (bank_index),
    .profile_enable     (profile_enable),
    .profile_write      (profile_write),
    .profile_address    (profile_address),
    .profile_write_data (profile_write_data)
  );

  // profile macros
  profile_ram u_profile0 (
    .clk   (core_clk),
    .ce    (profile_enable[0]),
    .we    (profile_write[0]),
    .addr  (profile_address),
    .wdata (profile_write_data),
    .rdata (profile_read_data0)
  );

  profile_ram u_profile1 (
    .clk   (core_clk),
    .ce    (profile_enable[1]),
    .we    (profile_write[1]),
    .addr  (profile_address),
    .wdata (profile_write_data),
    .rdata (profile_read_data1)
  );

  // stage 5 registers
  crossbar_input #(
    .XBAR_LANES (XBAR_LANES)
  ) u_crossbar_input (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_tag     (record_tag),
    .profile_select ({profile_read_data1[191:0], profile_read_data0[191:0]}),
    .profile_mask   ({profile_read_data1[223:192], profile_read_data0[223:192]}),
    .profile_length (profile_read_data0[229:224]),
    .pass_valid     (pass_valid),
    .lane_select    (lane_select),
    .lane_mask      (lane_mask),
    .record_length  (record_length),
    .record_bytes   (record_bytes),
    .header_mask    (header_mask),
    .header_tag     (header_tag)
  );

  // byte crossbar
  crossbar #(
    .XBAR_LANES (XBAR_LANES)
  ) u_crossbar (
    .record_bytes  (record_bytes),
    .lane_select   (lane_select),
    .lane_mask     (lane_mask),
    .record_length (record_length),
    .lane_data     (lane_data)
  );

  // header registers
  output_stage #(
    .XBAR_LANES (XBAR_LANES)
  ) u_output (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .pass_valid  (pass_valid),
    .lane_data   (lane_data),
    .header_mask (header_mask),
    .header_tag  (header_tag),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_mask    (hdr_mask),
    .hdr_tag     (hdr_tag)
  );

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
