module quinag_encap (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         ptr0_valid,
  input  logic         ptr0_slot,
  input  logic [9:0]   ptr0_addr,
  input  logic [1:0]   ptr0_count,
  input  logic [15:0]  ptr0_tag,
  output logic         hdr0_valid,
  output logic [511:0] hdr0_data,
  output logic [63:0]  hdr0_mask,
  output logic [15:0]  hdr0_tag,

  input  logic         ptr1_valid,
  input  logic         ptr1_slot,
  input  logic [9:0]   ptr1_addr,
  input  logic [1:0]   ptr1_count,
  input  logic [15:0]  ptr1_tag,
  output logic         hdr1_valid,
  output logic [511:0] hdr1_data,
  output logic [63:0]  hdr1_mask,
  output logic [15:0]  hdr1_tag,

  input  logic         ptr2_valid,
  input  logic         ptr2_slot,
  input  logic [9:0]   ptr2_addr,
  input  logic [1:0]   ptr2_count,
  input  logic [15:0]  ptr2_tag,
  output logic         hdr2_valid,
  output logic [511:0] hdr2_data,
  output logic [63:0]  hdr2_mask,
  output logic [15:0]  hdr2_tag,

  input  logic         ptr3_valid,
  input  logic         ptr3_slot,
  input  logic [9:0]   ptr3_addr,
  input  logic [1:0]   ptr3_count,
  input  logic [15:0]  ptr3_tag,
  output logic         hdr3_valid,
  output logic [511:0] hdr3_data,
  output logic [63:0]  hdr3_mask,
  output logic [15:0]  hdr3_tag,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  logic         core_rst_retimed_n;
  logic         port_reset;
  logic         port_hold;
  logic         link_up;

  logic         write_request;
  logic [15:2]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_taken;
  logic         write_done;
  logic         write_error;
  logic         read_request;
  logic [15:2]  read_address;
  logic         read_taken;
  logic         read_done;
  logic         read_error;
  logic [31:0]  read_data;

  logic         command_valid;
  logic         command_write;
  logic [15:2]  command_address;
  logic [31:0]  command_data;
  logic [3:0]   command_strobe;
  logic         command_finish;
  logic         command_error;
  logic [31:0]  command_read_data;

  logic [15:0]  owner;
  logic         slab_request;
  logic         slab_alloc;
  logic         slab_free;
  logic [7:0]   slab_index;
  logic         slab_done;
  logic         slab_error;
  logic [31:0]  slab_result;
  logic         rebuilding;
  logic [8:0]   free_count;
  logic         slab_ce;
  logic         slab_we;
  logic [7:0]   slab_addr;
  logic [31:0]  slab_wdata;
  logic [31:0]  slab_rdata;

  logic         record_ce;
  logic [7:0]   record_addr;
  logic [255:0] record_rdata;
  logic [1:0]   profile_ce;
  logic [5:0]   profile_addr;
  logic [255:0] profile0_rdata;
  logic [255:0] profile1_rdata;
  logic         shadow_we;

  logic         queue_write;
  logic         queue_push;
  logic [2:0]   queue_sel;
  logic [7:0]   queue_addr;
  logic [255:0] merged_row;
  logic         queue_occupied;
  logic [255:0] queue_row;
  logic         site_load;
  logic [2:0]   site_sel;
  logic [7:0]   site_addr;
  logic [255:0] site_data;
  logic [3:0]   site_pending;
  logic [3:0]   site_waiting;
  logic [3:0]   site_delivered;

  logic         pipe0_ptr_valid;
  logic         pipe0_ptr_slot;
  logic [9:0]   pipe0_ptr_addr;
  logic [1:0]   pipe0_ptr_count;
  logic [15:0]  pipe0_ptr_tag;
  logic [2:0]   pipe0_wr_sel;
  logic [7:0]   pipe0_wr_addr;
  logic [255:0] pipe0_wr_data;
  logic         pipe0_hdr_valid;
  logic [511:0] pipe0_hdr_data;
  logic [63:0]  pipe0_hdr_mask;
  logic [15:0]  pipe0_hdr_tag;

  logic         pipe1_ptr_valid;
  logic         pipe1_ptr_slot;
  logic [9:0]   pipe1_ptr_addr;
  logic [1:0]   pipe1_ptr_count;
  logic [15:0]  pipe1_ptr_tag;
  logic [2:0]   pipe1_wr_sel;
  logic [7:0]   pipe1_wr_addr;
  logic [255:0] pipe1_wr_data;
  logic         pipe1_hdr_valid;
  logic [511:0] pipe1_hdr_data;
  logic [63:0]  pipe1_hdr_mask;
  logic [15:0]  pipe1_hdr_tag;

  logic         pipe2_ptr_valid;
  logic         pipe2_ptr_slot;
  logic [9:0]   pipe2_ptr_addr;
  logic [1:0]   pipe2_ptr_count;
  logic [15:0]  pipe2_ptr_tag;
  logic [2:0]   pipe2_wr_sel;
  logic [7:0]   pipe2_wr_addr;
  logic [255:0] pipe2_wr_data;
  logic         pipe2_hdr_valid;
  logic [511:0] pipe2_hdr_data;
  logic [63:0]  pipe2_hdr_mask;
  logic [15:0]  pipe2_hdr_tag;

  logic         pipe3_ptr_valid;
  logic         pipe3_ptr_slot;
  logic [9:0]   pipe3_ptr_addr;
  logic [1:0]   pipe3_ptr_count;
  logic [15:0]  pipe3_ptr_tag;
  logic [2:0]   pipe3_wr_sel;
  logic [7:0]   pipe3_wr_addr;
  logic [255:0] pipe3_wr_data;
  logic         pipe3_hdr_valid;
  logic [511:0] pipe3_hdr_data;
  logic [63:0]  pipe3_hdr_mask;
  logic [15:0]  pipe3_hdr_tag;

  // resets
  core_reset_control u_reset_control (
    .core_clk   (core_clk),
    .core_rst_n         (core_rst_n),
    .core_rst_retimed_n (core_rst_retimed_n),
    .port_reset         (port_reset),
    .port_hold          (port_hold)
  );

  // register port, axi half
  axi_register_port u_axi_port (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr[15:2]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr[15:2]),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .port_hold     (port_hold),
    .link_up       (link_up),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_taken   (write_taken),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_taken    (read_taken),
    .read_done     (read_done),
    .read_error    (read_error),
    .read_data     (read_data)
  );

  // register port, core half
  request_port u_request_port (
    .core_clk          (core_clk),
    .port_reset        (port_reset),
    .core_rst_n        (core_rst_n),
    .port_hold         (port_hold),
    .link_up           (link_up),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_taken       (write_taken),
    .write_done        (write_done),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_taken        (read_taken),
    .read_done         (read_done),
    .read_error        (read_error),
    .read_data         (read_data),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .command_strobe    (command_strobe),
    .command_finish    (command_finish),
    .command_error     (command_error),
    .command_read_data (command_read_data)
  );

  request_executor u_executor (
    .core_clk          (core_clk),
    .port_reset        (port_reset),
    .core_rst_n        (core_rst_n),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .command_strobe    (command_strobe),
    .command_finish    (command_finish),
    .command_error     (command_error),
    .command_read_data (command_read_data),
    .site_pending      (site_waiting),
    .queue_occupied    (queue_occupied),
    .rebuilding        (rebuilding),
    .free_count        (free_count),
    .owner             (owner),
    .slab_request      (slab_request),
    .slab_alloc        (slab_alloc),
    .slab_free         (slab_free),
    .slab_index        (slab_index),
    .slab_done         (slab_done),
    .slab_error        (slab_error),
    .slab_result       (slab_result),
    .record_ce         (record_ce),
    .record_addr       (record_addr),
    .record_rdata      (record_rdata),
    .profile_ce        (profile_ce),
    .profile_addr      (profile_addr),
    .profile0_rdata    (profile0_rdata),
    .profile1_rdata    (profile1_rdata),
    .shadow_we         (shadow_we),
    .queue_write       (queue_write),
    .queue_push        (queue_push),
    .queue_sel         (queue_sel),
    .queue_addr        (queue_addr),
    .merged_row        (merged_row)
  );

  // slab allocator
  slab_allocator u_allocator (
    .core_clk      (core_clk),
    .port_reset    (port_reset),
    .core_rst_n    (core_rst_n),
    .request       (slab_request),
    .request_alloc (slab_alloc),
    .request_free  (slab_free),
    .request_index (slab_index),
    .owner         (owner),
    .done          (slab_done),
    .error         (slab_error),
    .result        (slab_result),
    .rebuilding    (rebuilding),
    .free_count    (free_count),
    .table_ce      (slab_ce),
    .table_we      (slab_we),
    .table_addr    (slab_addr),
    .table_wdata   (slab_wdata),
    .table_rdata   (slab_rdata)
  );

  slab_table_ram u_slab_table (
    .clk   (core_clk),
    .ce    (slab_ce),
    .we    (slab_we),
    .addr  (slab_addr),
    .wdata (slab_wdata),
    .rdata (slab_rdata)
  );

  // readback shadows
  record_shadow_ram u_record_shadow (
    .clk   (core_clk),
    .ce    (record_ce),
    .we    (shadow_we),
    .addr  (record_addr),
    .wdata (queue_row),
    .rdata (record_rdata)
  );

  profile_ram u_profile_shadow0 (
    .clk   (core_clk),
    .ce    (profile_ce[0]),
    .we    (shadow_we),
    .addr  (profile_addr),
    .wdata (queue_row),
    .rdata (profile0_rdata)
  );

  profile_ram u_profile_shadow1 (
    .clk   (core_clk),
    .ce    (profile_ce[1]),
    .we    (shadow_we),
    .addr  (profile_addr),
    .wdata (queue_row),
    .rdata (profile1_rdata)
  );

  // write broadcast
  // STATUS counts a site as pending also in the cycle in which its partition refuses a write handed
  // over in the first cycle of a core reset, before the site takes the write back.
  assign site_waiting = site_pending | (site_delivered & {4{!core_rst_retimed_n}});

  write_broadcast u_broadcast (
    .core_clk       (core_clk),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .queue_write    (queue_write),
    .queue_push     (queue_push),
    .write_sel      (queue_sel),
    .write_addr     (queue_addr),
    .write_row      (merged_row),
    .queue_occupied (queue_occupied),
    .queue_row      (queue_row),
    .site_pending   (site_pending),
    .site_delivered (site_delivered),
    .site_load      (site_load),
    .site_sel       (site_sel),
    .site_addr      (site_addr),
    .site_data      (site_data)
  );

  // pipe 0
  pointer_register u_pointer0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .in_valid   (ptr0_valid),
    .in_slot    (ptr0_slot),
    .in_addr    (ptr0_addr),
    .in_count   (ptr0_count),
    .in_tag     (ptr0_tag),
    .out_valid  (pipe0_ptr_valid),
    .out_slot   (pipe0_ptr_slot),
    .out_addr   (pipe0_ptr_addr),
    .out_count  (pipe0_ptr_count),
    .out_tag    (pipe0_ptr_tag)
  );

  broadcast_site u_site0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_retimed_n),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .load          (site_load),
    .load_sel      (site_sel),
    .load_addr     (site_addr),
    .load_data     (site_data),
    .pointer_valid (ptr0_valid),
    .pointer_slot  (ptr0_slot),
    .pending       (site_pending[0]),
    .wr_valid      (site_delivered[0]),
    .wr_sel        (pipe0_wr_sel),
    .wr_addr       (pipe0_wr_addr),
    .wr_data       (pipe0_wr_data)
  );

  encap_pipe u_pipe0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .ptr_valid  (pipe0_ptr_valid),
    .ptr_slot   (pipe0_ptr_slot),
    .ptr_addr   (pipe0_ptr_addr),
    .ptr_count  (pipe0_ptr_count),
    .ptr_tag    (pipe0_ptr_tag),
    .wr_valid   (site_delivered[0]),
    .wr_sel     (pipe0_wr_sel),
    .wr_addr    (pipe0_wr_addr),
    .wr_data    (pipe0_wr_data),
    .hdr_valid  (pipe0_hdr_valid),
    .hdr_data   (pipe0_hdr_data),
    .hdr_mask   (pipe0_hdr_mask),
    .hdr_tag    (pipe0_hdr_tag),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  header_register u_header0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .scan_en    (scan_en),
    .in_valid   (pipe0_hdr_valid),
    .in_data    (pipe0_hdr_data),
    .in_mask    (pipe0_hdr_mask),
    .in_tag     (pipe0_hdr_tag),
    .out_valid  (hdr0_valid),
    .out_data   (hdr0_data),
    .out_mask   (hdr0_mask),
    .out_tag    (hdr0_tag)
  );

  // pipe 1
  pointer_register u_pointer1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .in_valid   (ptr1_valid),
    .in_slot    (ptr1_slot),
    .in_addr    (ptr1_addr),
    .in_count   (ptr1_count),
    .in_tag     (ptr1_tag),
    .out_valid  (pipe1_ptr_valid),
    .out_slot   (pipe1_ptr_slot),
    .out_addr   (pipe1_ptr_addr),
    .out_count  (pipe1_ptr_count),
    .out_tag    (pipe1_ptr_tag)
  );

  broadcast_site u_site1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_retimed_n),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .load          (site_load),
    .load_sel      (site_sel),
    .load_addr     (site_addr),
    .load_data     (site_data),
    .pointer_valid (ptr1_valid),
    .pointer_slot  (ptr1_slot),
    .pending       (site_pending[1]),
    .wr_valid      (site_delivered[1]),
    .wr_sel        (pipe1_wr_sel),
    .wr_addr       (pipe1_wr_addr),
    .wr_data       (pipe1_wr_data)
  );

  encap_pipe u_pipe1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .ptr_valid  (pipe1_ptr_valid),
    .ptr_slot   (pipe1_ptr_slot),
    .ptr_addr   (pipe1_ptr_addr),
    .ptr_count  (pipe1_ptr_count),
    .ptr_tag    (pipe1_ptr_tag),
    .wr_valid   (site_delivered[1]),
    .wr_sel     (pipe1_wr_sel),
    .wr_addr    (pipe1_wr_addr),
    .wr_data    (pipe1_wr_data),
    .hdr_valid  (pipe1_hdr_valid),
    .hdr_data   (pipe1_hdr_data),
    .hdr_mask   (pipe1_hdr_mask),
    .hdr_tag    (pipe1_hdr_tag),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  header_register u_header1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .scan_en    (scan_en),
    .in_valid   (pipe1_hdr_valid),
    .in_data    (pipe1_hdr_data),
    .in_mask    (pipe1_hdr_mask),
    .in_tag     (pipe1_hdr_tag),
    .out_valid  (hdr1_valid),
    .out_data   (hdr1_data),
    .out_mask   (hdr1_mask),
    .out_tag    (hdr1_tag)
  );

  // pipe 2
  pointer_register u_pointer2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .in_valid   (ptr2_valid),
    .in_slot    (ptr2_slot),
    .in_addr    (ptr2_addr),
    .in_count   (ptr2_count),
    .in_tag     (ptr2_tag),
    .out_valid  (pipe2_ptr_valid),
    .out_slot   (pipe2_ptr_slot),
    .out_addr   (pipe2_ptr_addr),
    .out_count  (pipe2_ptr_count),
    .out_tag    (pipe2_ptr_tag)
  );

  broadcast_site u_site2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_retimed_n),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .load          (site_load),
    .load_sel      (site_sel),
    .load_addr     (site_addr),
    .load_data     (site_data),
    .pointer_valid (ptr2_valid),
    .pointer_slot  (ptr2_slot),
    .pending       (site_pending[2]),
    .wr_valid      (site_delivered[2]),
    .wr_sel        (pipe2_wr_sel),
    .wr_addr       (pipe2_wr_addr),
    .wr_data       (pipe2_wr_data)
  );

  encap_pipe u_pipe2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .ptr_valid  (pipe2_ptr_valid),
    .ptr_slot   (pipe2_ptr_slot),
    .ptr_addr   (pipe2_ptr_addr),
    .ptr_count  (pipe2_ptr_count),
    .ptr_tag    (pipe2_ptr_tag),
    .wr_valid   (site_delivered[2]),
    .wr_sel     (pipe2_wr_sel),
    .wr_addr    (pipe2_wr_addr),
    .wr_data    (pipe2_wr_data),
    .hdr_valid  (pipe2_hdr_valid),
    .hdr_data   (pipe2_hdr_data),
    .hdr_mask   (pipe2_hdr_mask),
    .hdr_tag    (pipe2_hdr_tag),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  header_register u_header2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .scan_en    (scan_en),
    .in_valid   (pipe2_hdr_valid),
    .in_data    (pipe2_hdr_data),
    .in_mask    (pipe2_hdr_mask),
    .in_tag     (pipe2_hdr_tag),
    .out_valid  (hdr2_valid),
    .out_data   (hdr2_data),
    .out_mask   (hdr2_mask),
    .out_tag    (hdr2_tag)
  );

  // pipe 3
  pointer_register u_pointer3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .in_valid   (ptr3_valid),
    .in_slot    (ptr3_slot),
    .in_addr    (ptr3_addr),
    .in_count   (ptr3_count),
    .in_tag     (ptr3_tag),
    .out_valid  (pipe3_ptr_valid),
    .out_slot   (pipe3_ptr_slot),
    .out_addr   (pipe3_ptr_addr),
    .out_count  (pipe3_ptr_count),
    .out_tag    (pipe3_ptr_tag)
  );

  broadcast_site u_site3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_retimed_n),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .load          (site_load),
    .load_sel      (site_sel),
    .load_addr     (site_addr),
    .load_data     (site_data),
    .pointer_valid (ptr3_valid),
    .pointer_slot  (ptr3_slot),
    .pending       (site_pending[3]),
    .wr_valid      (site_delivered[3]),
    .wr_sel        (pipe3_wr_sel),
    .wr_addr       (pipe3_wr_addr),
    .wr_data       (pipe3_wr_data)
  );

  encap_pipe u_pipe3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .ptr_valid  (pipe3_ptr_valid),
    .ptr_slot   (pipe3_ptr_slot),
    .ptr_addr   (pipe3_ptr_addr),
    .ptr_count  (pipe3_ptr_count),
    .ptr_tag    (pipe3_ptr_tag),
    .wr_valid   (site_delivered[3]),
    .wr_sel     (pipe3_wr_sel),
    .wr_addr    (pipe3_wr_addr),
    .wr_data    (pipe3_wr_data),
    .hdr_valid  (pipe3_hdr_valid),
    .hdr_data   (pipe3_hdr_data),
    .hdr_mask   (pipe3_hdr_mask),
    .hdr_tag    (pipe3_hdr_tag),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  header_register u_header3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_retimed_n),
    .scan_en    (scan_en),
    .in_valid   (pipe3_hdr_valid),
    .in_data    (pipe3_hdr_data),
    .in_mask    (pipe3_hdr_mask),
    .in_tag     (pipe3_hdr_tag),
    .out_valid  (hdr3_valid),
    .out_data   (hdr3_data),
    .out_mask   (hdr3_mask),
    .out_tag    (hdr3_tag)
  );

  // chains 16 to 23 are stitched after synthesis
  assign scan_out[23:16] = '0;

  // ready against the port reset
  always_ff @(posedge axi_clk) begin
    if (axi_rst_n && port_reset)
      assert (!s_axi_awready && !s_axi_arready);
  end

  // writes only in update slots, held off until the raw reset has been seen,
  // since the retimed copy is unknown before its first clock
  always_ff @(posedge core_clk) begin
    if (core_rst_n && site_delivered[0])
      assert (pipe0_ptr_slot && !pipe0_ptr_valid);
    if (core_rst_n && site_delivered[1])
      assert (pipe1_ptr_slot && !pipe1_ptr_valid);
    if (core_rst_n && site_delivered[2])
      assert (pipe2_ptr_slot && !pipe2_ptr_valid);
    if (core_rst_n && site_delivered[3])
      assert (pipe3_ptr_slot && !pipe3_ptr_valid);
  end

endmodule
