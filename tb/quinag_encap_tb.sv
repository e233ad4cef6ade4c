module quinag_encap_tb;
  import encap_tb_pkg::*;

  // a queued table write is taken to be at every site this many cycles after it is known to be queued
  localparam int LOAD_SLACK = 4;
  localparam int RESPONSE_GRACE = 6;
  localparam int REBUILD_LATEST = 300;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int WAIT_LIMIT = 6000;
  localparam int ERROR_PRINT_LIMIT = 25;

  typedef enum int {
    BACKGROUND_IDLE,
    BACKGROUND_SLOTS,
    BACKGROUND_LOOKUPS,
    BACKGROUND_MIXED
  } background_t;

  typedef struct {
    int presented;
    header_t expected;
    bit from_file;
    logic [63:0] file_mask;
    logic [511:0] file_data;
  } expected_header_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strb;
    int id;
    int address_delay;
    int data_delay;
  } write_request_t;

  typedef struct {
    logic [15:0] address;
    int id;
    int address_delay;
  } read_request_t;

  typedef struct {
    bit active;
    bit killed;
    bit strict;
    int kill_edge;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strb;
    int accepted;
    int first_valid;
    window_t window;
    logic [5:0] status_may_be_0;
    logic [5:0] status_may_be_1;
  } transfer_t;

  realtime period_ns;
  string test_name;
  int unsigned seed;
  bit trace;
  string vector_path;
  logic [63:0] random_state;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  int edge_count;
  int cycle;
  event cycle_end;

  logic [PIPES-1:0] ptr_valid;
  logic [PIPES-1:0] ptr_slot;
  logic [PIPES-1:0][9:0] ptr_addr;
  logic [PIPES-1:0][1:0] ptr_count;
  logic [PIPES-1:0][15:0] ptr_tag;
  logic [PIPES-1:0] hdr_valid;
  logic [PIPES-1:0][511:0] hdr_data;
  logic [PIPES-1:0][63:0] hdr_mask;
  logic [PIPES-1:0][15:0] hdr_tag;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [23:0] scan_out;

  quinag_encap dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .ptr0_valid(ptr_valid[0]),
    .ptr0_slot(ptr_slot[0]),
    .ptr0_addr(ptr_addr[0]),
    .ptr0_count(ptr_count[0]),
    .ptr0_tag(ptr_tag[0]),
    .ptr1_valid(ptr_valid[1]),
    .ptr1_slot(ptr_slot[1]),
    .ptr1_addr(ptr_addr[1]),
    .ptr1_count(ptr_count[1]),
    .ptr1_tag(ptr_tag[1]),
    .ptr2_valid(ptr_valid[2]),
    .ptr2_slot(ptr_slot[2]),
    .ptr2_addr(ptr_addr[2]),
    .ptr2_count(ptr_count[2]),
    .ptr2_tag(ptr_tag[2]),
    .ptr3_valid(ptr_valid[3]),
    .ptr3_slot(ptr_slot[3]),
    .ptr3_addr(ptr_addr[3]),
    .ptr3_count(ptr_count[3]),
    .ptr3_tag(ptr_tag[3]),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_data(hdr_data[0]),
    .hdr0_mask(hdr_mask[0]),
    .hdr0_tag(hdr_tag[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_data(hdr_data[1]),
    .hdr1_mask(hdr_mask[1]),
    .hdr1_tag(hdr_tag[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_data(hdr_data[2]),
    .hdr2_mask(hdr_mask[2]),
    .hdr2_tag(hdr_tag[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_data(hdr_data[3]),
    .hdr3_mask(hdr_mask[3]),
    .hdr3_tag(hdr_tag[3]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // bench state
  int errors;
  int checked_headers;
  int partly_checked_headers;
  int latency_min;
  int latency_max;
  int suppressed_slots;
  int deliveries;

  pointer_t pointer_plan [PIPES][$];
  background_t background [PIPES];
  int lookup_percent;
  int slot_percent;
  pointer_t lookup_pool [$];
  pointer_t driven [PIPES];
  bit file_pointer [PIPES][$];
  expected_header_t file_expectations [PIPES][$];
  bit driven_from_file [PIPES];

  expected_header_t expected_headers [PIPES][$];
  logic [15:0] header_tags [PIPES][$];
  bit hold_armed [PIPES];
  logic [511:0] held_data [PIPES];
  logic [63:0] held_mask [PIPES];
  logic [15:0] held_tag [PIPES];

  int window_start;
  int window_end;
  int window_headers [PIPES];

  logic [63:0] pipe_granule [PIPES][GRANULES];
  logic [7:0] pipe_granule_known [PIPES][GRANULES];
  logic [511:0] pipe_profile [PIPES][PROFILES];
  logic [63:0] pipe_profile_known [PIPES][PROFILES];

  // broadcast tracking
  bit write_in_flight;
  bit queued;
  table_word_t queue_word;
  int queued_latest;
  bit site_pending [PIPES];
  table_word_t site_word;
  bit slot_safe [PIPES];
  bit slot_guard;
  bit uncertain;
  table_word_t deferred_words [$];

  // reset tracking
  logic core_rst_n_next;
  logic axi_rst_n_next;
  logic core_rst_n_driven;
  logic core_rst_n_retimed;
  logic axi_rst_n_driven;
  logic axi_reset_sampled;
  bit core_reset_acted;
  bit axi_reset_acted;
  bit in_core_reset;
  int core_reset_edge;
  int port_low_edge;
  int first_axi_edge_after_reset;
  int no_accept_from;
  int no_accept_until;
  int rebuild_must_until;
  int rebuild_may_until;

  // register side
  register_state worlds [$];
  int lost_address;
  transfer_t write_transfer;
  transfer_t read_transfer;

  // AXI master
  write_request_t write_requests [$];
  read_request_t read_requests [$];
  bit write_busy;
  bit address_sent;
  bit data_sent;
  bit write_accepted;
  bit early_presented;
  write_request_t write_current;
  bit read_busy;
  bit read_accepted;
  read_request_t read_current;
  int next_id;
  logic [1:0] response_of [int];
  logic [31:0] data_of [int];
  bit done_of [int];
  bit accepted_of [int];
  bit dropped_of [int];
  int ready_percent;
  int early_percent;
  int delay_limit;
  bit bvalid_seen;
  bit rvalid_seen;
  logic [1:0] bresp_seen;
  logic [1:0] rresp_seen;
  logic [31:0] rdata_seen;
  bit bready_seen;
  bit rready_seen;

  // random numbers
  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random_long();
    return {random_word(), random_word()};
  endfunction

  // error reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    edge_count = 0;
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns * 0.5ns);
      edge_count++;
      core_clk = 1;
      axi_clk = edge_count % 2 == 0;
      #(period_ns * 0.5ns);
      core_clk = 0;
    end
  end

  // pipe model
  function automatic header_t predict(int pipe, pointer_t pointer);
    header_t header;
    logic [7:0] record [32];
    bit known [32];
    int granules;
    int granule;
    int index;
    int limit;
    logic [511:0] profile;
    logic [5:0] select;
    granules = pointer.count + 1;
    for (int position = 0; position < 32; position++) begin
      record[position] = 8'd0;
      known[position] = 1;
      if (position < 8 * granules) begin
        granule = (pointer.address + position / 8) % GRANULES;
        record[position] = pipe_granule[pipe][granule][8 * (position % 8) +: 8];
        known[position] = pipe_granule_known[pipe][granule][position % 8];
      end
    end
    header.tag = pointer.tag;
    header.data = '0;
    header.data_care = '0;
    header.mask = '0;
    header.mask_care = 0;
    if (!known[0]) return header;
    index = record[0][5:0];
    if (pipe_profile_known[pipe][index] != '1) return header;
    profile = pipe_profile[pipe][index];
    header.mask = mask_of(profile);
    header.mask_care = 1;
    limit = length_of(profile) < 8 * granules ? int'(length_of(profile)) : 8 * granules;
    for (int lane = 0; lane < 64; lane++) begin
      select = select_of(profile, lane);
      header.data_care[lane] = 1;
      if (header.mask[lane] && select < limit) begin
        header.data[8 * lane +: 8] = record[select];
        header.data_care[lane] = known[select];
      end
    end
    return header;
  endfunction

  function automatic void apply_word(int pipe, table_word_t word);
    int granule;
    if (word.select < 4) begin
      granule = word.index * 4 + word.select;
      pipe_granule[pipe][granule] = word.data[63:0];
      pipe_granule_known[pipe][granule] = word.known[7:0];
    end else begin
      pipe_profile[pipe][word.index][256 * (word.select - 4) +: 256] = word.data;
      pipe_profile_known[pipe][word.index][32 * (word.select - 4) +: 32] = word.known;
    end
  endfunction

  function automatic bit record_known(int pipe, int address, int count);
    header_t header;
    pointer_t pointer;
    pointer.address = 10'(address);
    pointer.count = 2'(count);
    pointer.tag = '0;
    header = predict(pipe, pointer);
    return header.mask_care && header.data_care == '1;
  endfunction

  // register side resolution
  function automatic void keep_distinct(ref register_state candidates[$]);
    register_state distinct [$];
    bit repeated;
    foreach (candidates[index]) begin
      repeated = 0;
      foreach (distinct[other])
        if (!repeated && distinct[other].same(candidates[index])) repeated = 1;
      if (!repeated) distinct.push_back(candidates[index]);
    end
    if (trace && distinct.size() != worlds.size()) $display("trace %0d: %0d register states", cycle, distinct.size());
    candidates = distinct;
    if (candidates.size() > 24) fail($sformatf("%0d register states remain possible", candidates.size()));
  endfunction

  function automatic window_t read_window();
    window_t window;
    window = read_transfer.window;
    for (int position = 0; position < 6; position++) begin
      window.status_care[position] = !(read_transfer.status_may_be_0[position] && read_transfer.status_may_be_1[position]);
      window.status_value[position] = read_transfer.status_may_be_1[position];
    end
    return window;
  endfunction

  function automatic table_word_t agreed_word(ref register_state candidates[$]);
    table_word_t word;
    word = candidates[0].word;
    foreach (candidates[index]) begin
      if (candidates[index].word.valid != word.valid || candidates[index].word.data != word.data
          || candidates[index].word.known != word.known)
        word.known = '0;
    end
    return word;
  endfunction

  function automatic table_word_t agreed_lost_word();
    table_word_t word;
    word = worlds[0].lost_word;
    foreach (worlds[index])
      if (worlds[index].lost_word.data != word.data || worlds[index].lost_word.known != word.known) word.known = '0;
    return word;
  endfunction

  function automatic void resolve_write(int edge_index, logic [1:0] response);
    register_state kept [$];
    register_state branches [$];
    register_state staged [$];
    string expected;
    expected = "";
    foreach (worlds[index]) begin
      if (worlds[index].write_done) begin
        if (worlds[index].write_response == response) kept.push_back(worlds[index]);
        else expected = $sformatf("%s %0d", expected, worlds[index].write_response);
        continue;
      end
      branches.delete();
      worlds[index].execute_write(write_transfer.address, write_transfer.data, write_transfer.strb,
                                  write_transfer.window, branches);
      if (read_transfer.active && !read_transfer.killed && !worlds[index].read_done
          && read_transfer.accepted < edge_index) begin
        staged.delete();
        worlds[index].execute_read(read_transfer.address, read_window(), staged);
        foreach (staged[other])
          staged[other].execute_write(write_transfer.address, write_transfer.data, write_transfer.strb,
                                      write_transfer.window, branches);
      end
      foreach (branches[other]) begin
        if (branches[other].write_response == response) kept.push_back(branches[other]);
        else expected = $sformatf("%s %0d", expected, branches[other].write_response);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("write %04h data %08h strb %h answered %0d, expected%s", write_transfer.address,
                     write_transfer.data, write_transfer.strb, response, expected));
      return;
    end
    foreach (kept[index]) kept[index].write_done = 0;
    keep_distinct(kept);
    worlds = kept;
  endfunction

  function automatic void resolve_read(int edge_index, logic [31:0] data, logic [1:0] response);
    register_state kept [$];
    register_state branches [$];
    register_state staged [$];
    string expected;
    expected = "";
    foreach (worlds[index]) begin
      branches.delete();
      if (worlds[index].read_done) begin
        branches.push_back(worlds[index]);
      end else begin
        worlds[index].execute_read(read_transfer.address, read_window(), branches);
        if (write_transfer.active && !write_transfer.killed && !worlds[index].write_done
            && write_transfer.accepted < edge_index) begin
          staged.delete();
          worlds[index].execute_write(write_transfer.address, write_transfer.data, write_transfer.strb,
                                      write_transfer.window, staged);
          foreach (staged[other]) staged[other].execute_read(read_transfer.address, read_window(), branches);
        end
      end
      foreach (branches[other]) begin
        if (branches[other].read_response == response
            && ((branches[other].read_data ^ data) & branches[other].read_care) == 0)
          kept.push_back(branches[other]);
        else
          expected = $sformatf("%s %08h/%08h/%0d", expected, branches[other].read_data,
                               branches[other].read_care, branches[other].read_response);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("read %04h gave %08h response %0d, expected (data/care/response)%s",
                     read_transfer.address, data, response, expected));
      return;
    end
    foreach (kept[index]) kept[index].read_done = 0;
    keep_distinct(kept);
    worlds = kept;
  endfunction

  // requests that may or may not have been executed, in either order, before their answers were lost
  function automatic void lose_outstanding(bit write_lost, bit read_lost);
    register_state kept [$];
    register_state after_write [$];
    register_state after_read [$];
    register_state both [$];
    bit write_pending;
    bit read_pending;
    if (write_lost) lost_address = write_transfer.address;
    foreach (worlds[index]) begin
      write_pending = write_lost && !worlds[index].write_done;
      read_pending = read_lost && !worlds[index].read_done;
      after_write.delete();
      after_read.delete();
      kept.push_back(worlds[index]);
      if (write_pending) begin
        worlds[index].execute_write(write_transfer.address, write_transfer.data, write_transfer.strb,
                                    write_transfer.window, after_write);
        foreach (after_write[other]) kept.push_back(after_write[other]);
      end
      if (read_pending) begin
        worlds[index].execute_read(read_transfer.address, read_window(), after_read);
        foreach (after_read[other]) kept.push_back(after_read[other]);
      end
      if (write_pending && read_pending) begin
        both.delete();
        foreach (after_write[other]) after_write[other].execute_read(read_transfer.address, read_window(), both);
        foreach (after_read[other])
          after_read[other].execute_write(write_transfer.address, write_transfer.data, write_transfer.strb,
                                          write_transfer.window, both);
        foreach (both[other]) kept.push_back(both[other]);
      end
    end
    foreach (kept[index]) begin
      kept[index].lost_executed = 0;
      kept[index].lost_word.valid = 0;
      if (write_lost && is_table(write_transfer.address) && kept[index].write_done) begin
        kept[index].lost_executed = 1;
        kept[index].lost_word = kept[index].word;
        if (kept[index].write_response != OKAY) kept[index].lost_word.valid = 0;
      end
      if (write_lost) kept[index].write_done = 0;
      if (read_lost) kept[index].read_done = 0;
    end
    keep_distinct(kept);
    worlds = kept;
  endfunction

  // status bits the core may show in the present cycle
  function automatic void status_bounds(output logic [5:0] must, output logic [5:0] may);
    bit any_site;
    any_site = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) any_site |= site_pending[pipe];
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      must[pipe] = site_pending[pipe] || queued;
      may[pipe] = must[pipe] || write_in_flight;
    end
    must[4] = queued && any_site;
    may[4] = queued || write_in_flight;
    must[5] = rebuild_must(cycle);
    may[5] = rebuild_may(cycle);
    if (uncertain) begin
      must[4:0] = '0;
      may[4:0] = '1;
    end
  endfunction

  function automatic bit rebuild_must(int when);
    return in_core_reset || when <= rebuild_must_until;
  endfunction

  function automatic bit rebuild_may(int when);
    return in_core_reset || when <= rebuild_may_until;
  endfunction

  function automatic void accumulate_windows();
    logic [5:0] must;
    logic [5:0] may;
    bit any_site;
    any_site = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) any_site |= site_pending[pipe];
    status_bounds(must, may);
    if (write_transfer.active && !write_transfer.killed) begin
      write_transfer.window.queue_may_be_empty |= uncertain || !(queued && any_site);
      write_transfer.window.queue_may_be_full |= uncertain || queued;
      write_transfer.window.rebuild_may |= rebuild_may(cycle);
      write_transfer.window.rebuild_may_be_over |= !rebuild_must(cycle);
    end
    if (read_transfer.active && !read_transfer.killed) begin
      read_transfer.window.rebuild_may |= rebuild_may(cycle);
      read_transfer.window.rebuild_may_be_over |= !rebuild_must(cycle);
      read_transfer.status_may_be_0 |= ~must;
      read_transfer.status_may_be_1 |= may;
    end
  endfunction

  function automatic transfer_t new_transfer(int edge_index, logic [15:0] address, logic [31:0] data,
                                             logic [3:0] strb);
    transfer_t transfer;
    transfer.active = 1;
    transfer.killed = 0;
    transfer.strict = 0;
    transfer.kill_edge = 0;
    transfer.address = address;
    transfer.data = data;
    transfer.strb = strb;
    transfer.accepted = edge_index;
    transfer.first_valid = -1;
    transfer.window = '{default: 0};
    transfer.status_may_be_0 = '0;
    transfer.status_may_be_1 = '0;
    return transfer;
  endfunction

  function automatic bit killed_on_arrival(int edge_index);
    return core_reset_edge > 0 && edge_index >= core_reset_edge && edge_index <= first_axi_edge_after_reset;
  endfunction

  function automatic void write_accepted_at(int edge_index);
    write_transfer = new_transfer(edge_index, write_current.address, write_current.data, write_current.strb);
    if (killed_on_arrival(edge_index)) begin
      write_transfer.killed = 1;
      write_transfer.kill_edge = core_reset_edge;
      return;
    end
    if (is_table(write_current.address)) write_in_flight = 1;
    accumulate_windows();
  endfunction

  function automatic void read_accepted_at(int edge_index);
    read_transfer = new_transfer(edge_index, read_current.address, '0, '0);
    if (killed_on_arrival(edge_index)) begin
      read_transfer.killed = 1;
      read_transfer.kill_edge = core_reset_edge;
      return;
    end
    accumulate_windows();
  endfunction

  function automatic void write_answered_at(int edge_index, logic [1:0] response);
    bit any_site;
    if (write_transfer.killed) begin
      if (response == OKAY) begin
        if (write_transfer.strict || write_transfer.first_valid > write_transfer.kill_edge + RESPONSE_GRACE)
          fail($sformatf("write %04h accepted before the core reset at edge %0d was answered OKAY",
                         write_transfer.address, write_transfer.kill_edge));
      end else if (response != SLVERR) begin
        fail($sformatf("write %04h answered %0d", write_transfer.address, response));
      end
      write_transfer.active = 0;
      return;
    end
    if (decode(write_transfer.address) == REGION_FREE && rebuild_must(cycle))
      fail("FREE answered while the free list was still being rebuilt");
    resolve_write(edge_index, response);
    write_transfer.active = 0;
    if (!is_table(write_transfer.address)) return;
    write_in_flight = 0;
    if (response != OKAY) return;
    if (uncertain) begin
      deferred_words.push_back(agreed_word(worlds));
      return;
    end
    any_site = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) any_site |= site_pending[pipe];
    if (queued) begin
      // the earlier write must have reached the sites before this one found the queue empty
      if (any_site) fail("table write answered OKAY while the queue was held by an earlier write");
      for (int pipe = 0; pipe < PIPES; pipe++) site_pending[pipe] = 1;
      site_word = queue_word;
    end
    queued = 1;
    queue_word = agreed_word(worlds);
    queued_latest = -1;
  endfunction

  function automatic void read_answered_at(int edge_index, logic [31:0] data, logic [1:0] response);
    if (read_transfer.killed) begin
      if (response == OKAY) begin
        if (read_transfer.strict || read_transfer.first_valid > read_transfer.kill_edge + RESPONSE_GRACE)
          fail($sformatf("read %04h accepted before the core reset at edge %0d was answered OKAY",
                         read_transfer.address, read_transfer.kill_edge));
      end else if (response != SLVERR) begin
        fail($sformatf("read %04h answered %0d", read_transfer.address, response));
      end
      read_transfer.active = 0;
      return;
    end
    if (decode(read_transfer.address) == REGION_SLAB && rebuild_must(cycle))
      fail("slab table read answered while the free list was still being rebuilt");
    if (decode(read_transfer.address) == REGION_STATUS && response == OKAY && data[5] && data[24:16] != 0)
      fail($sformatf("STATUS %08h shows free slabs while the rebuild is in progress", data));
    resolve_read(edge_index, data, response);
    read_transfer.active = 0;
  endfunction

  // resets as the bench sees them
  function automatic void core_reset_begins(int edge_index);
    in_core_reset = 1;
    core_reset_edge = edge_index;
    first_axi_edge_after_reset = edge_index % 2 == 0 ? edge_index + 2 : edge_index + 1;
    no_accept_from = first_axi_edge_after_reset + 2;
    no_accept_until = 1 << 30;
    lose_outstanding(write_transfer.active && !write_transfer.killed, read_transfer.active && !read_transfer.killed);
    if (write_transfer.active && !write_transfer.killed) begin
      write_transfer.killed = 1;
      write_transfer.kill_edge = edge_index;
    end
    if (read_transfer.active && !read_transfer.killed) begin
      read_transfer.killed = 1;
      read_transfer.kill_edge = edge_index;
    end
    foreach (worlds[index]) begin
      worlds[index].reset_core();
      worlds[index].lost_executed = 0;
    end
    keep_distinct(worlds);
    write_in_flight = 0;
    queued = 0;
    uncertain = 0;
    deferred_words.delete();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      site_pending[pipe] = 0;
      hold_armed[pipe] = 0;
      while (expected_headers[pipe].size() && expected_headers[pipe][$].presented + LATENCY >= edge_index)
        void'(expected_headers[pipe].pop_back());
    end
  endfunction

  function automatic void core_reset_ends(int edge_index);
    in_core_reset = 0;
    no_accept_until = edge_index + 2 > core_reset_edge + 5 ? edge_index + 2 : core_reset_edge + 5;
    rebuild_must_until = edge_index + 255;
    rebuild_may_until = edge_index + REBUILD_LATEST;
  endfunction

  function automatic void axi_reset_begins();
    bit write_lost;
    write_lost = write_busy && write_accepted && !write_transfer.killed;
    lose_outstanding(write_lost, read_busy && read_accepted && !read_transfer.killed);
    if (write_lost && is_table(write_transfer.address)) uncertain = 1;
    if (write_busy) begin
      write_transfer.active = 0;
      done_of[write_current.id] = 1;
      dropped_of[write_current.id] = 1;
      write_busy = 0;
    end
    if (read_busy) begin
      read_transfer.active = 0;
      done_of[read_current.id] = 1;
      dropped_of[read_current.id] = 1;
      read_busy = 0;
    end
    write_in_flight = 0;
  endfunction

  // sites as the bench knows them once a lost table write is settled by a read back
  function automatic void settle_uncertain();
    table_word_t words [$];
    bit executed;
    if (!uncertain) return;
    executed = worlds[0].lost_executed;
    foreach (worlds[index]) begin
      if (worlds[index].lost_executed != executed)
        fail("a table write lost by the AXI reset is still ambiguous after the read back");
    end
    if (executed && worlds[0].lost_word.valid) words.push_back(agreed_lost_word());
    foreach (deferred_words[index]) words.push_back(deferred_words[index]);
    if (words.size() > 2) fail("more than two table writes pending after the AXI reset");
    if (words.size() > 0) begin
      for (int pipe = 0; pipe < PIPES; pipe++) site_pending[pipe] = 1;
      site_word = words[0];
    end
    if (words.size() > 1) begin
      queued = 1;
      queue_word = words[1];
      queued_latest = -1;
    end
    foreach (worlds[index]) worlds[index].lost_executed = 0;
    deferred_words.delete();
    uncertain = 0;
  endfunction

  // stimulus
  function automatic pointer_t random_lookup();
    pointer_t pointer;
    if (lookup_pool.size()) begin
      pointer = lookup_pool[random_below(lookup_pool.size())];
    end else begin
      pointer.address = 10'(random_word());
      pointer.count = 2'(random_word());
    end
    pointer.valid = 1;
    pointer.slot = 0;
    pointer.tag = 16'(random_word());
    return pointer;
  endfunction

  function automatic pointer_t background_pointer(int pipe);
    pointer_t pointer;
    pointer.valid = 0;
    pointer.slot = 0;
    pointer.address = 10'(random_word());
    pointer.count = 2'(random_word());
    pointer.tag = 16'(random_word());
    case (background[pipe])
      BACKGROUND_SLOTS: pointer.slot = 1;
      BACKGROUND_LOOKUPS: begin
        pointer = random_lookup();
        pointer.slot = chance(slot_percent);
      end
      BACKGROUND_MIXED: begin
        if (chance(lookup_percent)) pointer = random_lookup();
        pointer.slot = chance(slot_percent);
      end
      default: ;
    endcase
    return pointer;
  endfunction

  function automatic void drive_pointers();
    pointer_t pointer;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      driven_from_file[pipe] = 0;
      if (pointer_plan[pipe].size()) begin
        pointer = pointer_plan[pipe].pop_front();
        driven_from_file[pipe] = file_pointer[pipe].pop_front();
      end else begin
        pointer = background_pointer(pipe);
      end
      if (pointer.slot && !pointer.valid && !slot_safe[pipe]) begin
        pointer.slot = 0;
        suppressed_slots++;
      end
      driven[pipe] = pointer;
      ptr_valid[pipe] = pointer.valid;
      ptr_slot[pipe] = pointer.slot;
      ptr_addr[pipe] = pointer.address;
      ptr_count[pipe] = pointer.count;
      ptr_tag[pipe] = pointer.tag;
    end
  endfunction

  function automatic void drive_axi();
    bit allowed;
    allowed = axi_rst_n_driven && axi_reset_sampled;
    if (allowed && !write_busy && write_requests.size()) begin
      write_current = write_requests.pop_front();
      write_busy = 1;
      address_sent = 0;
      data_sent = 0;
      write_accepted = 0;
    end
    if (allowed && !read_busy && read_requests.size()) begin
      read_current = read_requests.pop_front();
      read_busy = 1;
      read_accepted = 0;
    end
    early_presented = 0;
    s_axi_awvalid = allowed && write_busy && !address_sent && write_current.address_delay <= 0;
    s_axi_wvalid = allowed && write_busy && !data_sent && write_current.data_delay <= 0;
    s_axi_awaddr = s_axi_awvalid ? write_current.address : 16'(random_word());
    s_axi_wdata = s_axi_wvalid ? write_current.data : random_word();
    s_axi_wstrb = s_axi_wvalid ? write_current.strb : 4'(random_word());
    if (allowed && write_accepted && write_requests.size() && chance(early_percent)) begin
      early_presented = 1;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_awaddr = write_requests[0].address;
      s_axi_wdata = write_requests[0].data;
      s_axi_wstrb = write_requests[0].strb;
    end
    s_axi_awprot = 3'(random_word());
    s_axi_bready = allowed && (write_accepted ? chance(ready_percent) : chance(50));
    s_axi_arvalid = allowed && read_busy && !read_accepted && read_current.address_delay <= 0;
    s_axi_araddr = s_axi_arvalid ? read_current.address : 16'(random_word());
    s_axi_arprot = 3'(random_word());
    s_axi_rready = allowed && (read_accepted ? chance(ready_percent) : chance(50));
  endfunction

  // every cycle: inputs at the falling edge, checks late in the cycle
  // The loop starts at the first rising edge, because a random start of the clock variable can give a
  // falling edge at time zero.
  initial begin
    @(posedge core_clk);
    forever begin
      @(negedge core_clk);
      cycle = edge_count;
      core_rst_n = core_rst_n_next;
      core_rst_n_driven = core_rst_n_next;
      if (cycle % 2 == 0) begin
        axi_rst_n = axi_rst_n_next;
        axi_rst_n_driven = axi_rst_n_next;
        drive_axi();
      end
      drive_pointers();
      #(period_ns * 0.375ns);
      sample_and_check();
      ->cycle_end;
    end
  end

  logic previous_core_rst_n;
  logic previous_core_rst_n_retimed;
  logic previous_axi_rst_n;

  function automatic void check_headers();
    expected_header_t entry;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (hdr_valid[pipe]) begin
        if (cycle >= window_start + LATENCY && cycle < window_end + LATENCY) window_headers[pipe]++;
        if (expected_headers[pipe].size() == 0) begin
          fail($sformatf("pipe %0d header tag %04h with no pointer in flight", pipe, hdr_tag[pipe]));
        end else begin
          entry = expected_headers[pipe].pop_front();
          check_one_header(pipe, entry);
        end
        header_tags[pipe].push_back(hdr_tag[pipe]);
        hold_armed[pipe] = 1;
        held_data[pipe] = hdr_data[pipe];
        held_mask[pipe] = hdr_mask[pipe];
        held_tag[pipe] = hdr_tag[pipe];
      end else begin
        if (expected_headers[pipe].size() && expected_headers[pipe][0].presented + LATENCY == cycle)
          fail($sformatf("pipe %0d header for the pointer of cycle %0d (tag %04h) missing", pipe,
                         expected_headers[pipe][0].presented, expected_headers[pipe][0].expected.tag));
        while (expected_headers[pipe].size() && expected_headers[pipe][0].presented + LATENCY + 16 < cycle)
          void'(expected_headers[pipe].pop_front());
        if (hold_armed[pipe] && (hdr_data[pipe] != held_data[pipe] || hdr_mask[pipe] != held_mask[pipe]
                                 || hdr_tag[pipe] != held_tag[pipe]))
          fail($sformatf("pipe %0d header outputs changed while hdr_valid was low", pipe));
      end
    end
  endfunction

  function automatic void check_one_header(int pipe, expected_header_t entry);
    int latency;
    logic [63:0] wrong_lanes;
    latency = cycle - entry.presented;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("pipe %0d header of the pointer of cycle %0d came after %0d cycles", pipe,
                     entry.presented, latency));
    checked_headers++;
    if (!entry.expected.mask_care || entry.expected.data_care != '1) partly_checked_headers++;
    if (hdr_tag[pipe] != entry.expected.tag)
      fail($sformatf("pipe %0d tag %04h, expected %04h", pipe, hdr_tag[pipe], entry.expected.tag));
    if (entry.expected.mask_care && hdr_mask[pipe] != entry.expected.mask)
      fail($sformatf("pipe %0d tag %04h mask %016h, expected %016h", pipe, entry.expected.tag,
                     hdr_mask[pipe], entry.expected.mask));
    wrong_lanes = '0;
    for (int lane = 0; lane < 64; lane++)
      wrong_lanes[lane] = entry.expected.data_care[lane]
                          && hdr_data[pipe][8 * lane +: 8] != entry.expected.data[8 * lane +: 8];
    if (wrong_lanes != '0)
      fail($sformatf("pipe %0d tag %04h data lanes %016h wrong: got %0128h expected %0128h", pipe,
                     entry.expected.tag, wrong_lanes, hdr_data[pipe], entry.expected.data));
    if (entry.from_file && (hdr_mask[pipe] != entry.file_mask || hdr_data[pipe] != entry.file_data))
      fail($sformatf("pipe %0d tag %04h differs from the model vector: mask %016h data %0128h", pipe,
                     entry.expected.tag, entry.file_mask, entry.file_data));
  endfunction

  function automatic void take_pointers();
    expected_header_t entry;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (!driven[pipe].valid) continue;
      entry.presented = cycle;
      entry.expected = predict(pipe, driven[pipe]);
      entry.from_file = 0;
      if (driven_from_file[pipe]) begin
        entry = file_expectations[pipe].pop_front();
        entry.presented = cycle;
        entry.expected = predict(pipe, driven[pipe]);
      end
      expected_headers[pipe].push_back(entry);
    end
  endfunction

  function automatic void update_broadcast();
    bit any_site;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (driven[pipe].slot && !driven[pipe].valid && site_pending[pipe]) begin
        apply_word(pipe, site_word);
        site_pending[pipe] = 0;
        deliveries++;
      end
    end
    any_site = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) any_site |= site_pending[pipe];
    if (queued && !any_site) begin
      if (queued_latest < 0) queued_latest = cycle + 1 + LOAD_SLACK;
      if (cycle + 1 >= queued_latest) begin
        for (int pipe = 0; pipe < PIPES; pipe++) site_pending[pipe] = 1;
        site_word = queue_word;
        queued = 0;
        any_site = 1;
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++)
      slot_safe[pipe] = !slot_guard && !uncertain && !in_core_reset
                        && !((queued || write_in_flight) && !any_site);
  endfunction

  function automatic void check_axi();
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    bit forbidden;
    int edge_index;
    edge_index = cycle + 1;
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    b_handshake = s_axi_bvalid && s_axi_bready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    r_handshake = s_axi_rvalid && s_axi_rready;

    // port held in reset
    if (!axi_reset_sampled || !axi_rst_n_driven) begin
      if (!axi_reset_sampled && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI valid or ready high during the AXI reset");
      bvalid_seen = 0;
      rvalid_seen = 0;
      return;
    end

    // responses hold until taken
    if (bvalid_seen && !bready_seen && (!s_axi_bvalid || s_axi_bresp != bresp_seen))
      fail("BVALID or BRESP changed before BREADY");
    if (rvalid_seen && !rready_seen && (!s_axi_rvalid || s_axi_rresp != rresp_seen || s_axi_rdata != rdata_seen))
      fail("RVALID, RRESP or RDATA changed before RREADY");
    bvalid_seen = s_axi_bvalid;
    rvalid_seen = s_axi_rvalid;
    bresp_seen = s_axi_bresp;
    rresp_seen = s_axi_rresp;
    rdata_seen = s_axi_rdata;
    bready_seen = s_axi_bready;
    rready_seen = s_axi_rready;
    if (s_axi_bvalid && !(write_busy && write_accepted)) fail("BVALID with no write outstanding");
    if (s_axi_rvalid && !(read_busy && read_accepted)) fail("RVALID with no read outstanding");
    if (s_axi_bvalid && write_transfer.active && write_transfer.first_valid < 0)
      write_transfer.first_valid = edge_index;
    if (s_axi_rvalid && read_transfer.active && read_transfer.first_valid < 0)
      read_transfer.first_valid = edge_index;

    // one transfer per channel
    if (s_axi_awready && write_busy && address_sent) fail("AWREADY high while a write is outstanding");
    if (s_axi_wready && write_busy && data_sent) fail("WREADY high while a write is outstanding");
    if (s_axi_arready && read_busy && read_accepted) fail("ARREADY high while a read is outstanding");
    if (early_presented && (aw_handshake || w_handshake)) fail("a second write was accepted before BVALID was taken");

    // no transfer while the core is in reset
    forbidden = core_reset_edge > 0 && edge_index >= no_accept_from && edge_index <= no_accept_until;
    if (forbidden && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI READY high at edge %0d while the core is in reset (reset at edge %0d)", edge_index,
                     core_reset_edge));

    // master bookkeeping
    if (write_busy && !write_accepted && !early_presented) begin
      if (aw_handshake) address_sent = 1;
      if (w_handshake) data_sent = 1;
      if (address_sent && data_sent) begin
        write_accepted = 1;
        accepted_of[write_current.id] = 1;
        write_accepted_at(edge_index);
        if (trace) $display("trace %0d: write %04h %08h %h accepted", edge_index, write_current.address,
                            write_current.data, write_current.strb);
      end
    end
    if (b_handshake && write_busy && write_accepted) begin
      if (trace) $display("trace %0d: write %04h answered %0d", edge_index, write_current.address, s_axi_bresp);
      write_answered_at(edge_index, s_axi_bresp);
      response_of[write_current.id] = s_axi_bresp;
      done_of[write_current.id] = 1;
      write_busy = 0;
    end
    if (read_busy && !read_accepted && ar_handshake) begin
      read_accepted = 1;
      accepted_of[read_current.id] = 1;
      read_accepted_at(edge_index);
      if (trace) $display("trace %0d: read %04h accepted", edge_index, read_current.address);
    end
    if (r_handshake && read_busy && read_accepted) begin
      if (trace) $display("trace %0d: read %04h answered %08h %0d", edge_index, read_current.address, s_axi_rdata,
                          s_axi_rresp);
      read_answered_at(edge_index, s_axi_rdata, s_axi_rresp);
      response_of[read_current.id] = s_axi_rresp;
      data_of[read_current.id] = s_axi_rdata;
      done_of[read_current.id] = 1;
      read_busy = 0;
    end
    if (write_busy && !address_sent && write_current.address_delay > 0) write_current.address_delay--;
    if (write_busy && !data_sent && write_current.data_delay > 0) write_current.data_delay--;
    if (read_busy && !read_accepted && read_current.address_delay > 0) read_current.address_delay--;
  endfunction

  function automatic void sample_and_check();
    // outputs are judged only after an edge has sampled each reset low, since flops start at random
    if (core_reset_acted) check_headers();
    take_pointers();

    // The core acts on core_rst_n registered once, so the core reset rules below take the value that the
    // port had one edge earlier, and the edge numbers passed on are those at which the core acts.
    core_rst_n_retimed = previous_core_rst_n;
    if (!core_rst_n_driven && previous_core_rst_n) port_low_edge = cycle + 1;
    if (!core_rst_n_retimed && previous_core_rst_n_retimed) core_reset_begins(cycle + 1);
    if (!core_rst_n_retimed) core_reset_acted = 1;
    if (trace && core_rst_n_driven != previous_core_rst_n) $display("trace %0d: core_rst_n %0d", cycle + 1, core_rst_n_driven);
    if (trace && axi_rst_n_driven != previous_axi_rst_n) $display("trace %0d: axi_rst_n %0d", cycle + 2, axi_rst_n_driven);
    if (!core_rst_n_retimed) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        hold_armed[pipe] = 0;
        while (expected_headers[pipe].size() && expected_headers[pipe][$].presented + LATENCY >= cycle + 1)
          void'(expected_headers[pipe].pop_back());
      end
    end
    if (core_rst_n_retimed && !previous_core_rst_n_retimed) core_reset_ends(cycle + 1);
    previous_core_rst_n = core_rst_n_driven;
    previous_core_rst_n_retimed = core_rst_n_retimed;

    if (!axi_rst_n_driven && previous_axi_rst_n) axi_reset_begins();
    previous_axi_rst_n = axi_rst_n_driven;

    if ((cycle + 1) % 2 == 0) begin
      if (axi_reset_acted) check_axi();
      axi_reset_sampled = axi_rst_n_driven;
      if (!axi_rst_n_driven) axi_reset_acted = 1;
    end

    accumulate_windows();
    update_broadcast();

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_now();
    end
  endfunction

  function automatic void finish_now();
    print_figures();
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void print_figures();
    if (checked_headers > 0) begin
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("headers checked %0d, of which %0d only in part; slots held back %0d; deliveries %0d",
             checked_headers, partly_checked_headers, suppressed_slots, deliveries);
  endfunction

  // waiting
  task automatic tick(int count = 1);
    repeat (count) @(cycle_end);
  endtask

  task automatic wait_for(int id);
    int waited;
    waited = 0;
    while (!done_of.exists(id)) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("AXI request %0d not answered after %0d cycles", id, WAIT_LIMIT));
        finish_now();
      end
    end
  endtask

  task automatic wait_accepted(int id);
    int waited;
    waited = 0;
    while (!accepted_of.exists(id)) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("AXI request %0d not accepted after %0d cycles", id, WAIT_LIMIT));
        finish_now();
      end
    end
  endtask

  task automatic wait_response_shown();
    int waited;
    waited = 0;
    while (!(s_axi_bvalid && write_busy && write_accepted) && !(s_axi_rvalid && read_busy && read_accepted)) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("no response shown");
        finish_now();
      end
    end
  endtask

  task automatic wait_axi_idle();
    int waited;
    waited = 0;
    while (write_busy || read_busy || write_requests.size() || read_requests.size()) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("AXI port did not go idle");
        finish_now();
      end
    end
  endtask

  function automatic bit broadcast_idle();
    bit idle;
    idle = !write_in_flight && !queued && !uncertain;
    for (int pipe = 0; pipe < PIPES; pipe++) idle &= !site_pending[pipe];
    return idle;
  endfunction

  function automatic bit sites_loaded();
    bit loaded;
    loaded = !write_in_flight && !queued && !uncertain;
    for (int pipe = 0; pipe < PIPES; pipe++) loaded &= site_pending[pipe];
    return loaded;
  endfunction

  task automatic wait_broadcast_idle();
    int waited;
    waited = 0;
    while (!broadcast_idle()) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("table write not taken by every pipe");
        finish_now();
      end
    end
  endtask

  task automatic wait_sites_loaded();
    int waited;
    waited = 0;
    while (!sites_loaded()) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("table write did not reach the sites");
        finish_now();
      end
    end
  endtask

  task automatic wait_headers_drained();
    bit busy;
    int waited;
    waited = 0;
    do begin
      busy = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) busy |= pointer_plan[pipe].size() > 0 || expected_headers[pipe].size() > 0;
      if (busy) tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("headers still expected");
        finish_now();
      end
    end while (busy);
  endtask

  // AXI requests
  function automatic int post_write(logic [15:0] address, logic [31:0] data, logic [3:0] strb = 4'hF,
                                    int address_delay = -1, int data_delay = -1);
    write_request_t request;
    request.address = address;
    request.data = data;
    request.strb = strb;
    request.id = next_id++;
    request.address_delay = address_delay >= 0 ? address_delay : random_below(delay_limit + 1);
    request.data_delay = data_delay >= 0 ? data_delay : random_below(delay_limit + 1);
    write_requests.push_back(request);
    return request.id;
  endfunction

  function automatic int post_read(logic [15:0] address, int address_delay = -1);
    read_request_t request;
    request.address = address;
    request.id = next_id++;
    request.address_delay = address_delay >= 0 ? address_delay : random_below(delay_limit + 1);
    read_requests.push_back(request);
    return request.id;
  endfunction

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strb = 4'hF, int expected = -1);
    int id;
    id = post_write(address, data, strb);
    wait_for(id);
    if (expected >= 0 && !dropped_of.exists(id) && response_of[id] != 2'(expected))
      fail($sformatf("write %04h answered %0d, the test expects %0d", address, response_of[id], expected));
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    id = post_read(address);
    wait_for(id);
    data = data_of.exists(id) ? data_of[id] : 'x;
    response = response_of.exists(id) ? response_of[id] : 'x;
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != expected_response || data != expected)
      fail($sformatf("read %04h gave %08h/%0d, the test expects %08h/%0d", address, data, response, expected,
                     expected_response));
  endtask

  // tables
  function automatic logic [511:0] random_profile(int length, int style);
    logic [63:0][5:0] selects;
    logic [63:0] mask;
    for (int lane = 0; lane < 64; lane++) selects[lane] = 6'(random_word());
    mask = random_long();
    if (length > 0) selects[0] = 6'(length - 1);
    selects[1] = 6'(32 + random_below(32));
    selects[2] = 6'(length < 63 ? length : 63);
    selects[3] = 6'd0;
    selects[4] = 6'd7;
    selects[5] = 6'd8;
    selects[6] = 6'd31;
    selects[7] = 6'd24;
    case (style)
      1: mask = '1;
      2: mask = '0;
      3: mask = 64'h5555_5555_5555_5555;
      default: mask[7:0] = 8'hFF;
    endcase
    return make_profile(selects, mask, 6'(length));
  endfunction

  int loaded_profiles [$];
  int loaded_granules [$];

  task automatic load_profile(int index, logic [511:0] word);
    for (int offset = 0; offset < 64; offset += 4) begin
      axi_write(PROFILE_BASE + 16'(64 * index + offset), word[8 * offset +: 32], 4'hF, OKAY);
      wait_broadcast_idle();
    end
    if (!(index inside {loaded_profiles})) loaded_profiles.push_back(index);
  endtask

  task automatic load_granule(int granule, logic [63:0] word);
    axi_write(RECORD_BASE + 16'(8 * granule), word[31:0], 4'hF, OKAY);
    wait_broadcast_idle();
    axi_write(RECORD_BASE + 16'(8 * granule + 4), word[63:32], 4'hF, OKAY);
    wait_broadcast_idle();
    if (!(granule inside {loaded_granules})) loaded_granules.push_back(granule);
  endtask

  function automatic logic [63:0] random_granule();
    logic [63:0] word;
    word = random_long();
    word[5:0] = 6'(loaded_profiles[random_below(loaded_profiles.size())]);
    return word;
  endfunction

  task automatic load_tables(int profile_count, int cluster_count);
    int lengths [8] = '{0, 63, 8, 17, 32, 24, 5, 40};
    int indices [8] = '{0, 63, 5, 17, 33, 42, 50, 9};
    int start;
    for (int pipe = 0; pipe < PIPES; pipe++) background[pipe] = BACKGROUND_SLOTS;
    for (int position = 0; position < profile_count; position++)
      load_profile(indices[position % 8] + 8 * (position / 8), random_profile(lengths[position % 8], position % 4));
    for (int granule = 1020; granule < 1024; granule++) load_granule(granule, random_granule());
    for (int granule = 0; granule < 4; granule++) load_granule(granule, random_granule());
    for (int cluster = 0; cluster < cluster_count; cluster++) begin
      start = 8 + random_below(1000);
      for (int granule = start; granule < start + 4; granule++) load_granule(granule, random_granule());
    end
    refresh_lookup_pool();
  endtask

  function automatic void refresh_lookup_pool();
    pointer_t pointer;
    lookup_pool.delete();
    foreach (loaded_granules[index]) begin
      for (int count = 0; count < 4; count++) begin
        if (record_known(0, loaded_granules[index], count) && record_known(1, loaded_granules[index], count)
            && record_known(2, loaded_granules[index], count) && record_known(3, loaded_granules[index], count)) begin
          pointer.valid = 1;
          pointer.slot = 0;
          pointer.address = 10'(loaded_granules[index]);
          pointer.count = 2'(count);
          pointer.tag = '0;
          lookup_pool.push_back(pointer);
        end
      end
    end
  endfunction

  function automatic pointer_t lookup_of(int address, int count, int tag = -1);
    pointer_t pointer;
    pointer.valid = 1;
    pointer.slot = 0;
    pointer.address = 10'(address);
    pointer.count = 2'(count);
    pointer.tag = tag >= 0 ? 16'(tag) : 16'(random_word());
    return pointer;
  endfunction

  function automatic pointer_t idle_pointer(bit slot = 0);
    pointer_t pointer;
    pointer.valid = 0;
    pointer.slot = slot;
    pointer.address = 10'(random_word());
    pointer.count = 2'(random_word());
    pointer.tag = 16'(random_word());
    return pointer;
  endfunction

  function automatic void plan(int pipe, pointer_t pointer);
    pointer_plan[pipe].push_back(pointer);
    file_pointer[pipe].push_back(0);
  endfunction

  function automatic void set_background(background_t mode);
    for (int pipe = 0; pipe < PIPES; pipe++) background[pipe] = mode;
  endfunction

  // resets driven by the tests
  task automatic start_up();
    core_rst_n_next = 0;
    axi_rst_n_next = 0;
    tick(8);
    axi_rst_n_next = 1;
    core_rst_n_next = 1;
    tick(4);
  endtask

  task automatic wait_rebuild();
    while (rebuild_may(cycle)) tick();
  endtask

  task automatic core_reset_pulse(int cycles, bit guard = 1);
    if (guard) begin
      slot_guard = 1;
      tick(6);
    end
    core_rst_n_next = 0;
    tick(cycles);
    core_rst_n_next = 1;
    if (guard) begin
      tick(8);
      slot_guard = 0;
    end
  endtask

  task automatic axi_reset_pulse(int axi_cycles);
    while (cycle % 2 == 0) tick();
    axi_rst_n_next = 0;
    tick(2 * axi_cycles);
    axi_rst_n_next = 1;
  endtask

  task automatic finish_run();
    set_background(BACKGROUND_IDLE);
    wait_axi_idle();
    wait_headers_drained();
    tick(LATENCY + 4);
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (expected_headers[pipe].size()) fail($sformatf("pipe %0d headers never arrived", pipe));
    if (worlds.size() > 1) $display("note: %0d register states still possible at the end", worlds.size());
    print_figures();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs
  task automatic run_workload();
    int lowest;
    real rate;
    start_up();
    wait_rebuild();
    load_tables(8, 10);
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();
    tick(2);
    slot_percent = 10;
    set_background(BACKGROUND_LOOKUPS);
    window_start = cycle + 1;
    window_end = window_start + 2400;
    $display("FIGURE workload_start_ns %0d", int'(window_start * period_ns));
    fork
      begin
        while (cycle < window_end - 40) begin
          int id;
          case (random_below(4))
            0: id = post_read(STATUS_ADDRESS);
            1: id = post_read(RECORD_BASE + 16'(8 * loaded_granules[random_below(loaded_granules.size())]));
            2: id = post_read(PROFILE_BASE + 16'(64 * loaded_profiles[random_below(loaded_profiles.size())]
                                                 + 4 * random_below(16)));
            default: id = post_read(OWNER_ADDRESS);
          endcase
          wait_for(id);
        end
      end
    join_none
    while (cycle < window_end - 1) tick();
    set_background(BACKGROUND_IDLE);
    $display("FIGURE workload_end_ns %0d", int'(window_end * period_ns));
    wait_headers_drained();
    tick(LATENCY + 2);
    lowest = window_headers[0];
    for (int pipe = 1; pipe < PIPES; pipe++) if (window_headers[pipe] < lowest) lowest = window_headers[pipe];
    rate = real'(lowest) / real'(window_end - window_start);
    $display("FIGURE records_per_cycle %0.3f", rate);
    if (rate < 1.0) fail($sformatf("lowest pipe gave %0d headers in %0d cycles", lowest, window_end - window_start));
  endtask

  task automatic run_lookup();
    int lengths [8] = '{0, 63, 1, 8, 31, 32, 33, 17};
    int starts [$];
    start_up();
    wait_rebuild();
    set_background(BACKGROUND_SLOTS);
    for (int index = 0; index < 8; index++) load_profile(index * 9, random_profile(lengths[index], index % 4));
    for (int granule = 1016; granule < 1024; granule++) load_granule(granule, random_granule());
    for (int granule = 0; granule < 8; granule++) load_granule(granule, random_granule());
    for (int granule = 400; granule < 408; granule++) load_granule(granule, random_granule());
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();

    // every start bank and count, and both wraps
    starts = '{1016, 1017, 1018, 1019, 1020, 1021, 1022, 1023, 0, 1, 2, 3, 400, 401, 402, 403, 404};
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int gap = 0; gap < pipe; gap++) plan(pipe, idle_pointer());
      foreach (starts[index])
        for (int count = 0; count < 4; count++) plan(pipe, lookup_of(starts[index], count));
      plan(pipe, lookup_of(1022, 3));
      plan(pipe, lookup_of(1023, 0));
    end
    wait_headers_drained();

    // each profile through every granule of one row
    foreach (loaded_profiles[index]) begin
      for (int granule = 400; granule < 404; granule++) begin
        logic [63:0] word;
        word = random_long();
        word[5:0] = 6'(loaded_profiles[index]);
        set_background(BACKGROUND_SLOTS);
        load_granule(granule, word);
      end
      set_background(BACKGROUND_IDLE);
      wait_broadcast_idle();
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int count = 0; count < 4; count++)
          for (int granule = 400; granule < 404; granule++) plan(pipe, lookup_of(granule, count));
      wait_headers_drained();
    end

    run_lanes();
    run_banks();
  endtask

  // Every lane picks every record byte position, every select bit takes both values, and the length
  // and mask cut each lane off, so that a fault in one lane or one select bit shows.
  task automatic run_lanes();
    int profiles [6] = '{2, 3, 4, 5, 6, 7};
    int lengths [6] = '{63, 63, 63, 16, 15, 63};
    int granule;
    logic [63:0][5:0] selects;
    logic [63:0] mask;
    logic [255:0] record;
    set_background(BACKGROUND_SLOTS);
    for (int kind = 0; kind < 6; kind++) begin
      for (int lane = 0; lane < 64; lane++) begin
        case (kind)
          1, 4: selects[lane] = 6'(31 - lane % 32);
          2: selects[lane] = 6'(32 + lane % 32);
          default: selects[lane] = 6'(lane % 32);
        endcase
      end
      mask = kind == 5 ? '0 : '1;
      load_profile(profiles[kind], make_profile(selects, mask, 6'(lengths[kind])));
    end

    // two records a profile, with distinct bytes and then their complements
    for (int kind = 0; kind < 6; kind++) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        for (int position = 0; position < 32; position++)
          record[8 * position +: 8] = 8'(position ^ 8'hA5) ^ {8{pattern[0]}};
        record[7:0] = {pattern ? 2'b11 : 2'b10, 6'(profiles[kind])};
        granule = 640 + 8 * kind + 4 * pattern;
        for (int step = 0; step < 4; step++) load_granule(granule + step, record[64 * step +: 64]);
      end
    end
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();

    for (int pipe = 0; pipe < PIPES; pipe++)
      for (int count = 0; count < 4; count++)
        for (int record_index = 0; record_index < 12; record_index++)
          plan(pipe, lookup_of(640 + 4 * record_index, (count + record_index + pipe) % 4));
    wait_headers_drained();
  endtask

  // every bank at every granule position
  task automatic run_banks();
    logic [63:0][5:0] selects;
    logic [63:0] patterns [2];
    for (int lane = 0; lane < 64; lane++) selects[lane] = 6'(lane % 32);
    set_background(BACKGROUND_SLOTS);
    load_profile(63, make_profile(selects, '1, 6'd63));

    // Byte 0 of every granule reads as profile 63, so that any granule can start a record.
    patterns[0] = 64'hFFFF_FFFF_FFFF_FFFF;
    patterns[1] = 64'h0000_0000_0000_003F;
    foreach (patterns[pattern]) begin
      set_background(BACKGROUND_SLOTS);
      for (int granule = 720; granule < 727; granule++) load_granule(granule, patterns[pattern]);
      set_background(BACKGROUND_IDLE);
      wait_broadcast_idle();
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int count = 0; count < 4; count++)
          for (int granule = 720; granule < 724; granule++) plan(pipe, lookup_of(granule, count));
      wait_headers_drained();
    end
  endtask

  task automatic run_back_to_back();
    start_up();
    wait_rebuild();
    load_tables(8, 6);
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();
    for (int round = 0; round < 200; round++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pointer_t first;
        pointer_t second;
        first = random_lookup();
        second = random_lookup();
        for (int attempt = 0; attempt < 8 && lookup_profile(second) == lookup_profile(first); attempt++)
          second = random_lookup();
        plan(pipe, first);
        plan(pipe, second);
      end
    end
    wait_headers_drained();
  endtask

  function automatic int lookup_profile(pointer_t pointer);
    return pipe_granule[0][pointer.address][5:0];
  endfunction

  task automatic run_slot_writes();
    logic [31:0] data;
    logic [1:0] response;
    start_up();
    wait_rebuild();
    load_tables(4, 2);
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();

    // record write: lookups just before and just after the slot
    for (int round = 0; round < 6; round++) begin
      int granule;
      granule = loaded_granules[random_below(loaded_granules.size())];
      axi_write(RECORD_BASE + 16'(8 * granule + 4 * (round % 2)), random_word(), 4'hF, OKAY);
      wait_sites_loaded();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int gap = 0; gap < pipe + round % 3; gap++) plan(pipe, lookup_of(granule, 0));
        plan(pipe, lookup_of(granule, round % 4));
        plan(pipe, idle_pointer(1));
        plan(pipe, lookup_of(granule, round % 4));
        plan(pipe, lookup_of((granule + 1023) % 1024, 1));
      end
      wait_headers_drained();
      if (!broadcast_idle()) fail("a slot did not take the record write");
    end

    // profile half write seen from the next cycle on
    for (int round = 0; round < 4; round++) begin
      int profile;
      profile = loaded_profiles[random_below(loaded_profiles.size())];
      axi_write(PROFILE_BASE + 16'(64 * profile + 4 * random_below(16)), random_word(), 4'(random_word()));
      wait_sites_loaded();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int step = 0; step < 3; step++) plan(pipe, random_lookup());
        plan(pipe, idle_pointer(1));
        for (int step = 0; step < 12; step++) plan(pipe, random_lookup());
      end
      wait_headers_drained();
    end

    // valid and slot together: looked up, the write waits
    axi_write(RECORD_BASE + 16'(8 * loaded_granules[0]), random_word(), 4'hF, OKAY);
    wait_sites_loaded();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pointer_t both;
      both = lookup_of(loaded_granules[0], 1);
      both.slot = 1;
      for (int step = 0; step < 20; step++) plan(pipe, both);
    end
    wait_headers_drained();
    expect_read(STATUS_ADDRESS, 32'h0000_000F | 32'(worlds[0].free_count) << 16);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      plan(pipe, idle_pointer(1));
      plan(pipe, lookup_of(loaded_granules[0], 1));
    end
    wait_headers_drained();
    wait_broadcast_idle();

    // rewrites with fewer ones set
    set_background(BACKGROUND_SLOTS);
    load_granule(loaded_granules[1], '1);
    load_granule(loaded_granules[1], {32'h0000_0001, 26'd0, 6'(loaded_profiles[0])});
    expect_read(RECORD_BASE + 16'(8 * loaded_granules[1] + 4), 32'h0000_0001);
    load_profile(loaded_profiles[1], '1);
    load_profile(loaded_profiles[1], random_profile(9, 3));
    expect_read(PROFILE_BASE + 16'(64 * loaded_profiles[1] + 28), worlds[0].profile[loaded_profiles[1]][224 +: 32]);
    axi_read(ALLOC_ADDRESS, data, response);
    expect_read(SLAB_BASE + 16'(4 * data[7:0]), 32'h8000_0000 | ((data[7:0] + 1) % 256) << 16);
    axi_write(FREE_ADDRESS, data, 4'hF, OKAY);
    expect_read(SLAB_BASE + 16'(4 * data[7:0]), ((data[7:0] + 1) % 256) << 16);
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();
    refresh_lookup_pool();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      plan(pipe, lookup_of(loaded_granules[1], 0));
      for (int step = 0; step < 30; step++) plan(pipe, random_lookup());
    end
    wait_headers_drained();

    // readback of the three windows
    foreach (loaded_granules[index]) begin
      if (index % 3 == 0) begin
        int id;
        id = post_read(RECORD_BASE + 16'(8 * loaded_granules[index]));
        id = post_read(RECORD_BASE + 16'(8 * loaded_granules[index] + 4));
      end
    end
    foreach (loaded_profiles[index])
      for (int offset = 0; offset < 64; offset += 12) void'(post_read(PROFILE_BASE + 16'(64 * loaded_profiles[index] + offset)));
    for (int slab = 0; slab < 256; slab += 17) void'(post_read(SLAB_BASE + 16'(4 * slab)));
    wait_axi_idle();
  endtask

  task automatic run_alloc_free();
    logic [31:0] data;
    logic [1:0] response;
    int order [256];
    logic [15:0] unmapped [8] = '{16'h0010, 16'h0FFF, 16'h1400, 16'h1FFC, 16'h3000, 16'h3FFC, 16'h6000, 16'hFFFC};
    start_up();
    wait_rebuild();

    // registers ignore wstrb, table windows merge by it
    axi_write(OWNER_ADDRESS, 32'hDEAD_1234, 4'h0, OKAY);
    expect_read(OWNER_ADDRESS, 32'h0000_1234);
    axi_write(OWNER_ADDRESS | 16'h3, 32'h0000_5678, 4'h2, OKAY);
    expect_read(OWNER_ADDRESS | 16'h1, 32'h0000_5678);
    set_background(BACKGROUND_SLOTS);
    axi_write(RECORD_BASE + 16'h0100, 32'h1122_3344, 4'hF, OKAY);
    wait_broadcast_idle();
    axi_write(RECORD_BASE + 16'h0100, 32'hAABB_CCDD, 4'h5, OKAY);
    wait_broadcast_idle();
    expect_read(RECORD_BASE + 16'h0100, 32'h11BB_33DD);
    axi_write(RECORD_BASE + 16'h0102, 32'hEEFF_0000, 4'hA, OKAY);
    wait_broadcast_idle();
    expect_read(RECORD_BASE + 16'h0100, 32'hEEBB_00DD);
    axi_write(PROFILE_BASE + 16'h0FFC, 32'h0102_0304, 4'hF, OKAY);
    wait_broadcast_idle();
    axi_write(PROFILE_BASE + 16'h0FFC, 32'hF0F0_F0F0, 4'h8, OKAY);
    wait_broadcast_idle();
    expect_read(PROFILE_BASE + 16'h0FFC, 32'hF002_0304);
    axi_write(RECORD_BASE + 16'h0104, 32'h5555_5555, 4'h0, OKAY);
    wait_broadcast_idle();

    // allocate every slab
    expect_read(STATUS_ADDRESS, 32'h0100_0000);
    for (int slab = 0; slab < 256; slab++) begin
      if (slab % 32 == 0) axi_write(OWNER_ADDRESS, 32'h0000_A000 + slab, 4'hF, OKAY);
      expect_read(ALLOC_ADDRESS, 32'h8000_0000 | slab);
    end
    expect_read(ALLOC_ADDRESS, 32'h0);
    expect_read(ALLOC_ADDRESS, 32'h0);
    expect_read(STATUS_ADDRESS, 32'h0);
    expect_read(SLAB_BASE + 16'h0000, 32'h8001_A000);
    expect_read(SLAB_BASE + 16'h03FC, 32'h8000_A0E0);
    expect_read(SLAB_BASE + 16'h0084, 32'h8022_A020);

    // free every slab in a shuffled order
    for (int slab = 0; slab < 256; slab++) order[slab] = slab;
    for (int slab = 255; slab > 0; slab--) begin
      int other;
      int keep;
      other = random_below(slab + 1);
      keep = order[slab];
      order[slab] = order[other];
      order[other] = keep;
    end
    for (int slab = 0; slab < 256; slab++) begin
      axi_write(FREE_ADDRESS, 32'hFFFF_FF00 | order[slab], 4'(random_word()), OKAY);
      if (slab % 64 == 5) axi_write(FREE_ADDRESS, order[slab], 4'hF, SLVERR);
    end
    expect_read(STATUS_ADDRESS, 32'h0100_0000);
    expect_read(SLAB_BASE + 16'(4 * order[255]), {8'h00, 8'(order[254]), 16'hA000 + 16'(order[255] / 32 * 32)});
    axi_write(FREE_ADDRESS, order[100], 4'hF, SLVERR);
    expect_read(STATUS_ADDRESS, 32'h0100_0000);
    expect_read(ALLOC_ADDRESS, 32'h8000_0000 | order[255]);
    expect_read(ALLOC_ADDRESS, 32'h8000_0000 | order[254]);
    axi_write(FREE_ADDRESS, order[255], 4'hF, OKAY);

    // decode errors and read-only registers
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, SLVERR);
      axi_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_read(FREE_ADDRESS, 32'h0, SLVERR);
    axi_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axi_write(ALLOC_ADDRESS, 32'h8000_0000, 4'hF, SLVERR);
    axi_write(SLAB_BASE + 16'h0010, 32'h0000_0000, 4'hF, SLVERR);
    expect_read(STATUS_ADDRESS, 32'h00FF_0000);
    expect_read(SLAB_BASE + 16'h0010, worlds[0].slab[4]);

    // read and write together, in either order
    for (int round = 0; round < 40; round++) begin
      int write_id;
      int read_id;
      int read_kind;
      case (random_below(3))
        0: write_id = post_write(FREE_ADDRESS, random_below(256), 4'hF, random_below(3), random_below(3));
        1: write_id = post_write(OWNER_ADDRESS, random_word(), 4'hF, random_below(3), random_below(3));
        default: write_id = post_write(RECORD_BASE + 16'h0100, random_word(), 4'(random_word()), random_below(3),
                                       random_below(3));
      endcase
      read_kind = random_below(4);
      case (read_kind)
        0: read_id = post_read(ALLOC_ADDRESS, random_below(3));
        1: read_id = post_read(STATUS_ADDRESS, random_below(3));
        2: read_id = post_read(SLAB_BASE + 16'(4 * random_below(256)), random_below(3));
        default: read_id = post_read(RECORD_BASE + 16'h0100, random_below(3));
      endcase
      wait_for(write_id);
      wait_for(read_id);

      // a slab popped beside an OWNER write may carry either tag until it is read back
      if (read_kind == 0 && data_of[read_id][31]) begin
        read_id = post_read(SLAB_BASE + 16'(4 * data_of[read_id][7:0]));
        wait_for(read_id);
      end
      wait_broadcast_idle();
    end
    set_background(BACKGROUND_IDLE);
  endtask

  task automatic run_core_reset();
    int id;
    int read_id;
    start_up();
    wait_rebuild();
    load_tables(4, 3);
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();

    // in mid-traffic: headers in flight are lost and the pipes restart
    set_background(BACKGROUND_LOOKUPS);
    slot_percent = 0;
    tick(40);
    core_reset_pulse(3);
    tick(40);
    core_reset_pulse(1);
    tick(20);
    set_background(BACKGROUND_IDLE);
    wait_headers_drained();
    wait_rebuild();

    // idle after a FREE: the FREE must not run again on the rebuilt list
    for (int slab = 0; slab < 5; slab++) expect_read(ALLOC_ADDRESS, 32'h8000_0000 | slab);
    axi_write(FREE_ADDRESS, 32'd2, 4'hF, OKAY);
    tick(30);
    core_reset_pulse(4);
    wait_rebuild();
    expect_read(STATUS_ADDRESS, 32'h0100_0000);
    for (int slab = 0; slab < 4; slab++) expect_read(ALLOC_ADDRESS, 32'h8000_0000 | slab);
    expect_read(SLAB_BASE + 16'h0008, 32'h8003_0000);

    // in the middle of a write and of a read
    id = post_write(RECORD_BASE + 16'(8 * loaded_granules[0]), random_word(), 4'hF, 0, 0);
    read_id = post_read(SLAB_BASE + 16'h0004, 0);
    wait_accepted(id);
    wait_accepted(read_id);
    slot_guard = 1;
    core_rst_n_next = 0;
    tick(3);
    core_rst_n_next = 1;
    wait_for(id);
    wait_for(read_id);
    tick(8);
    slot_guard = 0;
    void'(post_read(RECORD_BASE + 16'(8 * loaded_granules[0])));
    wait_axi_idle();

    // ALLOC, FREE and slab reads right after the reset: ALLOC reads zero, FREE and slab reads wait
    axi_write(OWNER_ADDRESS, 32'h0000_4242, 4'hF, OKAY);
    slot_guard = 1;
    core_rst_n_next = 0;
    tick(2);
    read_id = post_read(ALLOC_ADDRESS, 0);
    core_rst_n_next = 1;
    wait_for(read_id);
    if (data_of[read_id] != 0) fail("ALLOC during the rebuild did not read zero");
    expect_read(OWNER_ADDRESS, 32'h0);
    id = post_write(FREE_ADDRESS, 32'd200, 4'hF, 0, 0);
    expect_read(SLAB_BASE + 16'(4 * 200), 32'h00C9_0000);
    wait_for(id);
    if (response_of[id] != SLVERR) fail("FREE of a free slab after the reset was not answered SLVERR");
    if (rebuild_must(cycle - 8)) fail("bench error: FREE answered too early to tell");
    slot_guard = 0;
    for (int slab = 0; slab < 256; slab++) expect_read(ALLOC_ADDRESS, 32'h8000_0000 | slab);
    expect_read(ALLOC_ADDRESS, 32'h0);

    // an access in the first cycles after the reset ends, at the port and in the core one edge later
    for (int lag = 0; lag < 4; lag++) begin
      slot_guard = 1;
      tick(6);
      core_rst_n_next = 0;
      tick(5);
      core_rst_n_next = 1;
      tick(lag);
      id = post_write(OWNER_ADDRESS, 32'h0000_0770 + lag, 4'hF, 0, 0);
      read_id = post_read(STATUS_ADDRESS, 0);
      wait_for(id);
      wait_for(read_id);
      if (response_of[id] != OKAY) fail($sformatf("write %0d cycles after the core reset was not answered OKAY", lag));
      expect_read(OWNER_ADDRESS, 32'h0000_0770 + lag);
      slot_guard = 0;
    end
    wait_rebuild();

    // lookups around the reset
    // The pointer of edge r-6 is the last to give a header, the one sampled with the first high
    // core_rst_n (edge h) is dropped, and the one of edge h+1 is looked up.
    set_background(BACKGROUND_IDLE);
    slot_guard = 1;
    for (int length = 1; length <= 4; length++) begin
      pointer_t pointer;
      bit expected;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        header_tags[pipe].delete();
        for (int step = 0; step < 14 + length; step++) begin
          pointer = random_lookup();
          pointer.tag = 16'hE000 | 16'(length) << 10 | 16'(pipe) << 8 | 16'(step);
          plan(pipe, pointer);
        end
      end
      tick(8);
      core_rst_n_next = 0;
      tick(length);
      core_rst_n_next = 1;
      wait_headers_drained();
      tick(LATENCY + 2);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int step = 0; step < 14 + length; step++) begin
          expected = step <= 2 || step >= 9 + length;
          if ((16'hE000 | 16'(length) << 10 | 16'(pipe) << 8 | 16'(step)) inside {header_tags[pipe]} != expected)
            fail($sformatf("pipe %0d pointer of edge r%s%0d around a %0d-cycle reset %s", pipe, step < 8 ? "-" : "+",
                           step < 8 ? 8 - step : step - 8, length, expected ? "gave no header" : "was looked up"));
        end
      end
    end
    slot_guard = 0;
    wait_rebuild();

    // one-cycle pulse seen only by an odd core edge, with a table write in flight
    set_background(BACKGROUND_LOOKUPS);
    slot_guard = 1;
    tick(6);
    id = post_write(RECORD_BASE + 16'(8 * loaded_granules[1]), random_word(), 4'hF, 0, 0);
    wait_accepted(id);
    write_transfer.strict = 1;
    read_id = post_read(STATUS_ADDRESS, 0);
    core_rst_n_next = 0;
    tick();
    core_rst_n_next = 1;
    tick();
    if (port_low_edge % 2 == 0) fail("bench error: the reset pulse fell on an AXI edge");
    wait_for(id);
    if (response_of[id] != SLVERR) fail("write in flight at a one-cycle core reset was not answered SLVERR");
    wait_for(read_id);
    tick(8);
    slot_guard = 0;
    set_background(BACKGROUND_IDLE);
    void'(post_read(RECORD_BASE + 16'(8 * loaded_granules[1])));
    wait_axi_idle();
    wait_rebuild();

    // STATUS read in each cycle around the end of the rebuild
    for (int trial = 0; trial < 12; trial++) begin
      logic [31:0] data;
      logic [1:0] response;
      core_reset_pulse(1 + trial / 6);
      tick(236 + trial);
      do axi_read(STATUS_ADDRESS, data, response);
      while (data[5]);
      if (data != 32'h0100_0000) fail($sformatf("STATUS %08h when the rebuild has just ended", data));
    end

    // one-cycle pulses while transfers are presented before, with and after them
    // Even phases put the pulse between two AXI edges, odd phases on an AXI edge, so that its registered
    // copy falls between two AXI edges. READY must stay low from the second AXI edge after r+1 on.
    for (int phase = 0; phase < 12; phase++) begin
      int offset;
      bit register_access;
      offset = phase / 2 - 3;
      register_access = (phase / 2) % 2;
      slot_guard = 1;
      tick(6);
      while (cycle % 2 == phase % 2) tick();
      if (offset <= 0) begin
        id = post_write(register_access ? OWNER_ADDRESS : FREE_ADDRESS, 32'h0000_0C50 + phase, 4'hF, 0, 0);
        read_id = post_read(register_access ? ALLOC_ADDRESS : STATUS_ADDRESS, 0);
        tick(-2 * offset);
      end
      core_rst_n_next = 0;
      tick();
      core_rst_n_next = 1;
      if (offset > 0) begin
        tick(2 * offset - 1);
        id = post_write(register_access ? OWNER_ADDRESS : FREE_ADDRESS, 32'h0000_0C50 + phase, 4'hF, 0, 0);
        read_id = post_read(register_access ? ALLOC_ADDRESS : STATUS_ADDRESS, 0);
      end
      tick();
      if (port_low_edge % 2 != (phase % 2 == 0 ? 1 : 0)) fail("bench error: the reset pulse fell on the wrong edge");
      wait_for(id);
      wait_for(read_id);
      tick(8);
      slot_guard = 0;
      wait_rebuild();
      expect_read(OWNER_ADDRESS, 32'(worlds[0].owner));
    end

    // tables are still served after all of this
    set_background(BACKGROUND_SLOTS);
    load_granule(loaded_granules[0], random_granule());
    load_granule(loaded_granules[1], random_granule());
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();
    refresh_lookup_pool();
    for (int pipe = 0; pipe < PIPES; pipe++) for (int step = 0; step < 40; step++) plan(pipe, random_lookup());
    wait_headers_drained();
  endtask

  function automatic string cycle_name(string base, int offset);
    if (offset == 0) return base;
    return $sformatf("%s%s%0d", base, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  // STATUS read presented so that the AXI edge after next takes it, which is edge_taken
  task automatic present_status_read(output int id, output int edge_taken);
    int waited;
    id = post_read(STATUS_ADDRESS, 0);
    waited = 0;
    do begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("STATUS read not taken");
        finish_now();
      end
    end while (!(s_axi_arvalid && s_axi_arready && cycle % 2 == 0));
    edge_taken = cycle + 2;
  endtask

  task automatic write_to_every_pipe(logic [15:0] address, logic [31:0] data);
    set_background(BACKGROUND_SLOTS);
    axi_write(address, data, 4'hF, OKAY);
    wait_broadcast_idle();
    set_background(BACKGROUND_IDLE);
  endtask

  // Table writes in the slots next to a core reset. A slot in the cycle before the reset delivers its
  // write, to a profile macro too. A slot in the first cycle of the reset hands the write to a partition
  // that drops it, so the site must keep it pending and send it in the first slot after the reset.
  task automatic run_reset_writes();
    int profile;
    int granule;
    logic [63:0][5:0] selects;
    logic [255:0] record;
    logic [3:0] pending;
    header_t old_header [PIPES];
    header_t new_header;
    int first_error;
    logic [31:0] masks [2];
    profile = 27;
    granule = 520;
    masks = '{32'hA5A5_9669, 32'h0F0F_3C3C};
    start_up();
    wait_rebuild();

    // one profile and a four-granule record that uses it
    set_background(BACKGROUND_SLOTS);
    for (int lane = 0; lane < 64; lane++) selects[lane] = 6'((5 * lane) % 32);
    load_profile(profile, make_profile(selects, {masks[1], masks[0]}, 6'd63));
    for (int position = 0; position < 32; position++) record[8 * position +: 8] = 8'(11 * position + 3);
    record[7:0] = {2'b10, 6'(profile)};
    for (int step = 0; step < 4; step++) load_granule(granule + step, record[64 * step +: 64]);
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();

    // STATUS around a delivery with the core running: pending up to the slot s, clear from s+1
    for (int lag = 0; lag < 4; lag++) begin
      int id;
      int edge_taken;
      first_error = errors;
      record[15:8] = 8'(lag + 1);
      axi_write(RECORD_BASE + 16'(8 * granule), record[31:0], 4'hF, OKAY);
      wait_sites_loaded();
      present_status_read(id, edge_taken);
      tick(lag);
      for (int pipe = 0; pipe < PIPES; pipe++) plan(pipe, idle_pointer(1));
      wait_for(id);
      pending = lag < 2 ? 4'h0 : 4'hF;
      if (response_of[id] != OKAY || data_of[id][3:0] != pending)
        fail($sformatf("STATUS %08h/%0d read in cycle %s of a slot that delivers to every pipe, expected pending %h",
                       data_of[id], response_of[id], cycle_name("s", 2 - lag), pending));
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int count = 0; count < 4; count++) plan(pipe, lookup_of(granule, count));
      wait_headers_drained();
      if (errors > first_error)
        $display("note: %0d errors after the STATUS read in cycle %s of a delivering slot", errors - first_error,
                 cycle_name("s", 2 - lag));
    end

    // Each trial first writes the words it uses to every pipe, so that a write lost in one trial
    // shows in that trial alone.

    // profile mask words inverted, delivered by pipes 0 and 3 in the slot just before a reset of one to
    // three cycles, by pipe 1 two cycles before it and by pipe 2 three
    for (int trial = 0; trial < 6; trial++) begin
      int half;
      int length;
      int slot_edge;
      logic [15:0] address;
      logic [31:0] word;
      half = trial / 3;
      length = 1 + trial % 3;
      masks[half] = random_word();
      for (int other = 0; other < 2; other++)
        write_to_every_pipe(PROFILE_BASE + 16'(64 * profile + 32 * other + 24), masks[other]);
      first_error = errors;
      address = PROFILE_BASE + 16'(64 * profile + 32 * half + 24);
      word = ~masks[half];
      masks[half] = word;
      axi_write(address, word, 4'hF, OKAY);
      wait_sites_loaded();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int gap = 0; gap < 2 - pipe % 3; gap++) plan(pipe, idle_pointer());
        plan(pipe, idle_pointer(1));
      end
      slot_edge = cycle + 4;
      tick(3);
      core_rst_n_next = 0;
      tick(length);
      core_rst_n_next = 1;
      tick(8);
      if (port_low_edge != slot_edge + 1) fail("bench error: the reset did not follow the slot");
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (pipe_profile[pipe][profile][256 * half + 192 +: 32] != word)
          fail($sformatf("bench error: pipe %0d is not expected to show the new mask word", pipe));
      wait_rebuild();
      expect_read(address, word);
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int count = 0; count < 4; count++) plan(pipe, lookup_of(granule, count));
      wait_headers_drained();
      if (errors > first_error)
        $display("note: %0d errors after the mask write to profile half %0d before a %0d-cycle reset",
                 errors - first_error, half, length);
    end

    // record writes in a slot in the first cycle of a one- or two-cycle reset, sent again in the slot at
    // h+1, with a STATUS read in cycle r-1, r, r+1 or r+2
    // One pipe gets no slot and loses the write when the port reset clears the sites. Every lane is
    // mapped, so that each byte of the write shows in the headers.
    masks = '{'1, '1};
    for (int trial = 0; trial < 8; trial++) begin
      int length;
      int lag;
      int quiet;
      int id;
      int edge_taken;
      length = 1 + trial / 4;
      lag = trial % 4;
      quiet = (trial + 1) % 4;
      record[31:8] = 24'(random_word());
      for (int half = 0; half < 2; half++)
        write_to_every_pipe(PROFILE_BASE + 16'(64 * profile + 32 * half + 24), masks[half]);
      write_to_every_pipe(RECORD_BASE + 16'(8 * granule), record[31:0]);
      for (int pipe = 0; pipe < PIPES; pipe++) old_header[pipe] = predict(pipe, lookup_of(granule, 0, 0));
      first_error = errors;
      record[7:0] = {2'(trial), 6'(profile)};
      record[31:8] = ~record[31:8];
      axi_write(RECORD_BASE + 16'(8 * granule), record[31:0], 4'hF, OKAY);
      wait_sites_loaded();
      present_status_read(id, edge_taken);
      tick(lag);
      core_rst_n_next = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) if (pipe != quiet) plan(pipe, idle_pointer(1));
      tick(length);
      core_rst_n_next = 1;
      tick();

      // the bench holds slots back while the core is in reset, so these are let through here
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (pipe == quiet) continue;
        slot_safe[pipe] = 1;
        plan(pipe, idle_pointer(1));
      end
      wait_for(id);
      if (port_low_edge != edge_taken + lag) fail("bench error: the STATUS read was not taken where planned");
      if (response_of[id] == OKAY && data_of[id][4:0] != 5'h0F)
        fail($sformatf("STATUS %08h read in cycle %s of a %0d-cycle core reset, before the sites were cleared",
                       data_of[id], cycle_name("r", 2 - lag), length));
      if (response_of[id] != OKAY && lag > 0)
        fail($sformatf("STATUS read in cycle %s answered %0d before the port reset, so its pending bits went unchecked",
                       cycle_name("r", 2 - lag), response_of[id]));
      tick(8);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        new_header = predict(pipe, lookup_of(granule, 0, 0));
        if ((new_header.data == old_header[pipe].data) != (pipe == quiet))
          fail($sformatf("bench error: pipe %0d is not expected to %s the record write", pipe,
                         pipe == quiet ? "lose" : "show"));
      end
      wait_rebuild();
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int count = 0; count < 4; count++) plan(pipe, lookup_of(granule, count));
      wait_headers_drained();
      if (errors > first_error)
        $display("note: %0d errors after the record write in the first cycle of a %0d-cycle reset, STATUS read in %s",
                 errors - first_error, length, cycle_name("r", 2 - lag));
    end
  endtask

  task automatic run_axi_reset();
    int id;
    int read_id;
    int granule_old;
    int granule_new;
    logic [31:0] data_old;
    logic [31:0] data_new;
    start_up();
    wait_rebuild();
    load_tables(4, 3);
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();

    // during a table write, with a new one in the first cycle after the reset
    for (int round = 0; round < 4; round++) begin
      granule_old = loaded_granules[2 * round];
      granule_new = loaded_granules[2 * round + 1];
      data_old = ~worlds[0].record[granule_old][63:32];
      data_new = ~worlds[0].record[granule_new][63:32];
      id = post_write(RECORD_BASE + 16'(8 * granule_old + 4), data_old, 4'hF, 0, 0);
      wait_accepted(id);
      tick(round);
      axi_reset_pulse(1 + round % 2);
      id = post_write(RECORD_BASE + 16'(8 * granule_new + 4), data_new, 4'hF, 0, 0);
      read_id = post_read(RECORD_BASE + 16'(8 * granule_old + 4), 0);
      wait_for(id);
      wait_for(read_id);
      if (response_of[id] != OKAY) fail("write in the first cycle after the AXI reset was not answered OKAY");
      settle_uncertain();
      expect_read(RECORD_BASE + 16'(8 * granule_new + 4), data_new);
      set_background(BACKGROUND_SLOTS);
      wait_broadcast_idle();
      set_background(BACKGROUND_IDLE);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        plan(pipe, lookup_of(granule_old, 0));
        plan(pipe, lookup_of(granule_new, 0));
        plan(pipe, lookup_of(granule_old, 3));
      end
      wait_headers_drained();
    end

    // during an ALLOC: a popped slab stays allocated under its owner
    axi_write(OWNER_ADDRESS, 32'h0000_BEEF, 4'hF, OKAY);
    for (int round = 0; round < 3; round++) begin
      read_id = post_read(ALLOC_ADDRESS, 0);
      wait_accepted(read_id);
      tick(round);
      axi_reset_pulse(1);
      for (int slab = 0; slab < 4; slab++) void'(post_read(SLAB_BASE + 16'(4 * slab)));
      wait_axi_idle();
    end
    void'(post_read(STATUS_ADDRESS));
    wait_axi_idle();

    // an ALLOC answered but not taken when the reset comes: the slab stays allocated
    axi_write(OWNER_ADDRESS, 32'h0000_0A11, 4'hF, OKAY);
    ready_percent = 0;
    read_id = post_read(ALLOC_ADDRESS, 0);
    wait_response_shown();
    ready_percent = 100;
    axi_reset_pulse(1);
    for (int slab = 0; slab < 8; slab++) void'(post_read(SLAB_BASE + 16'(4 * slab)));
    wait_axi_idle();
    if (worlds.size() != 1) fail("the ALLOC lost by the AXI reset is still ambiguous after the slab reads");

    // a FREE repeated after its answer was lost changes nothing and answers SLVERR
    for (int round = 0; round < 2; round++) begin
      logic [31:0] data;
      logic [1:0] response;
      logic [7:0] slab;
      axi_read(ALLOC_ADDRESS, data, response);
      slab = data[7:0];
      if (!data[31]) fail("no slab to free");
      ready_percent = 0;
      id = post_write(FREE_ADDRESS, 32'(slab), 4'hF, 0, 0);
      wait_response_shown();
      ready_percent = 100;
      if (round == 0) axi_reset_pulse(1);
      else core_reset_pulse(1);
      axi_write(FREE_ADDRESS, 32'(slab), 4'hF, SLVERR);
      expect_read(SLAB_BASE + 16'(4 * slab), worlds[0].slab[slab]);
      if (worlds[0].slab[slab][31]) fail("bench error: the repeated FREE found its slab allocated");
      wait_rebuild();
      expect_read(ALLOC_ADDRESS, 32'h8000_0000 | 32'(worlds[0].head));
      expect_read(ALLOC_ADDRESS, 32'h8000_0000 | 32'(worlds[0].head));
    end

    // C1: a FREE waits for the rebuild while the AXI side is reset
    core_reset_pulse(2);
    id = post_write(FREE_ADDRESS, 32'd7, 4'hF, 0, 0);
    wait_accepted(id);
    tick(20);
    axi_reset_pulse(1);
    id = post_write(OWNER_ADDRESS, 32'h0000_C1C1, 4'hF, 0, 0);
    wait_for(id);
    if (response_of[id] != OKAY) fail("request after the AXI reset was not answered OKAY");
    expect_read(OWNER_ADDRESS, 32'h0000_C1C1);
    wait_rebuild();
    expect_read(ALLOC_ADDRESS, 32'h8000_0000);
    expect_read(SLAB_BASE, 32'h8001_C1C1);
    tick(20);

    // compare shadow and pipes afterwards
    foreach (loaded_granules[index]) begin
      void'(post_read(RECORD_BASE + 16'(8 * loaded_granules[index])));
      void'(post_read(RECORD_BASE + 16'(8 * loaded_granules[index] + 4)));
    end
    wait_axi_idle();
    refresh_lookup_pool();
    for (int pipe = 0; pipe < PIPES; pipe++)
      foreach (lookup_pool[index]) plan(pipe, lookup_pool[index]);
    wait_headers_drained();
  endtask

  task automatic run_starved();
    int first_id;
    int second_id;
    int granule_first;
    int granule_second;
    start_up();
    wait_rebuild();
    load_tables(4, 2);
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();

    granule_first = loaded_granules[0];
    granule_second = loaded_granules[1];
    background[0] = BACKGROUND_SLOTS;
    background[1] = BACKGROUND_SLOTS;
    background[2] = BACKGROUND_LOOKUPS;
    background[3] = BACKGROUND_SLOTS;
    slot_percent = 0;

    axi_write(RECORD_BASE + 16'(8 * granule_first), random_word(), 4'hF, OKAY);
    tick(20);
    expect_read(STATUS_ADDRESS, 32'h0000_0004 | worlds[0].free_count << 16);
    axi_write(RECORD_BASE + 16'(8 * granule_second), random_word(), 4'hF, OKAY);
    tick(4);
    axi_write(RECORD_BASE + 16'(8 * loaded_granules[2]), random_word(), 4'hF, SLVERR);
    axi_write(PROFILE_BASE + 16'(64 * loaded_profiles[0]), random_word(), 4'hF, SLVERR);
    expect_read(RECORD_BASE + 16'(8 * loaded_granules[2]), worlds[0].record[loaded_granules[2]][31:0]);

    // the rest of the port still answers
    expect_read(ALLOC_ADDRESS, 32'h8000_0000);
    axi_write(FREE_ADDRESS, 32'd0, 4'hF, OKAY);
    axi_write(OWNER_ADDRESS, 32'd5, 4'hF, OKAY);
    for (int round = 0; round < 150; round++) begin
      expect_read(STATUS_ADDRESS, 32'h0100_001F);
      if (round % 10 == 0) axi_write(RECORD_BASE + 16'(8 * loaded_granules[2]), random_word(), 4'hF, SLVERR);
    end

    // the slot comes: every pipe shows pending until it takes the write, with no gap
    fork
      begin
        tick(3);
        background[2] = BACKGROUND_MIXED;
        lookup_percent = 50;
        slot_percent = 30;
      end
    join_none
    for (int round = 0; round < 40; round++) void'(post_read(STATUS_ADDRESS, 0));
    wait_axi_idle();
    wait_broadcast_idle();
    expect_read(STATUS_ADDRESS, 32'h0100_0000);
    set_background(BACKGROUND_IDLE);
    refresh_lookup_pool();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      plan(pipe, lookup_of(granule_first, 0));
      plan(pipe, lookup_of(granule_second, 0));
    end
    wait_headers_drained();

    // STATUS read in each cycle around the move of the queue word into the sites
    // One slot delivers the first write, and the second then waits in the sites with no further slot,
    // so that every pipe must read pending for the whole time the read is outstanding.
    for (int lead = 0; lead < 12; lead++) begin
      int read_id;
      axi_write(RECORD_BASE + 16'(8 * granule_first), random_word(), 4'hF, OKAY);
      wait_sites_loaded();
      axi_write(RECORD_BASE + 16'(8 * granule_second), random_word(), 4'hF, OKAY);
      while (cycle % 2 == 0) tick();
      read_id = post_read(STATUS_ADDRESS, 0);
      tick(lead);
      for (int pipe = 0; pipe < PIPES; pipe++) plan(pipe, idle_pointer(1));
      wait_for(read_id);
      if (data_of[read_id][3:0] != 4'hF)
        fail($sformatf("STATUS %08h read while a table write was on its way to the pipes", data_of[read_id]));
      set_background(BACKGROUND_SLOTS);
      wait_broadcast_idle();
      set_background(BACKGROUND_IDLE);
      expect_read(STATUS_ADDRESS, 32'(worlds[0].free_count) << 16);
    end
  endtask

  task automatic run_vectors();
    int file;
    string line;
    string kind;
    int fields;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] response;
    int pipe;
    logic [9:0] pointer_address;
    logic [1:0] count;
    logic [15:0] tag;
    logic [63:0] mask;
    logic [511:0] header_data;
    logic [31:0] read_data;
    logic [1:0] read_response;
    int lines;
    bit pending_lookups;
    expected_header_t entry;
    start_up();
    wait_rebuild();
    file = $fopen(vector_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", vector_path));
      return;
    end
    void'($fgets(line, file));
    lines = 0;
    pending_lookups = 0;
    set_background(BACKGROUND_SLOTS);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1) break;
      if (kind != "L" && pending_lookups) begin
        wait_headers_drained();
        set_background(BACKGROUND_SLOTS);
        pending_lookups = 0;
      end
      lines++;
      case (kind)
        "W": begin
          fields = $fscanf(file, "%h %h %h %h", address, data, strb, response);
          axi_write(address, data, strb, response);
          wait_broadcast_idle();
        end
        "R": begin
          fields = $fscanf(file, "%h %h %h", address, data, response);
          wait_broadcast_idle();
          axi_read(address, read_data, read_response);
          if (read_data != data || read_response != response)
            fail($sformatf("vector read %04h gave %08h/%0d, the model gives %08h/%0d", address, read_data,
                           read_response, data, response));
        end
        "L": begin
          fields = $fscanf(file, "%h %h %h %h %h %h", pipe, pointer_address, count, tag, mask, header_data);
          if (!pending_lookups) begin
            wait_broadcast_idle();
            set_background(BACKGROUND_IDLE);
            pending_lookups = 1;
          end
          pointer_plan[pipe].push_back(lookup_of(pointer_address, count, tag));
          file_pointer[pipe].push_back(1);
          entry.from_file = 1;
          entry.file_mask = mask;
          entry.file_data = header_data;
          file_expectations[pipe].push_back(entry);
        end
        default: fail($sformatf("unknown vector line kind %s", kind));
      endcase
    end
    $fclose(file);
    if (pending_lookups) wait_headers_drained();
    if (lines < 100) fail($sformatf("only %0d vector lines read", lines));
    $display("vector lines %0d", lines);
  endtask

  task automatic run_random();
    start_up();
    wait_rebuild();
    load_tables(6, 4);
    set_background(BACKGROUND_IDLE);
    wait_broadcast_idle();
    ready_percent = 70;
    early_percent = 30;
    delay_limit = 2;
    lookup_percent = 60;
    slot_percent = 40;
    for (int episode = 0; episode < 8; episode++) begin
      set_background(BACKGROUND_MIXED);
      fork
        random_writes(120);
        random_reads(120);
      join
      wait_axi_idle();
      lost_address = -1;
      case (random_below(4))
        0: begin
          void'(post_write(RECORD_BASE + 16'(8 * loaded_granules[random_below(loaded_granules.size())]),
                           random_word(), 4'(random_word()), 0, 0));
          tick(random_below(12));
          core_reset_pulse(1 + random_below(4));
          wait_rebuild();
        end
        1: begin
          void'(post_write(OWNER_ADDRESS, random_word(), 4'hF, 0, 0));
          void'(post_read(ALLOC_ADDRESS, random_below(2)));
          tick(1 + random_below(8));
          axi_reset_pulse(1 + random_below(2));
          void'(post_read(OWNER_ADDRESS));
          void'(post_read(STATUS_ADDRESS));
        end
        default: ;
      endcase
      wait_axi_idle();
      set_background(BACKGROUND_IDLE);
      wait_headers_drained();

      // settle what a lost answer left open
      if (lost_address >= 0) begin
        void'(post_read(16'(lost_address)));
        wait_axi_idle();
      end
      refresh_lookup_pool();
    end
  endtask

  task automatic random_writes(int count);
    int id;
    int granule;
    logic [31:0] data;
    logic [3:0] strb;
    for (int step = 0; step < count; step++) begin
      granule = loaded_granules[random_below(loaded_granules.size())];
      data = random_word();
      strb = 4'(random_word());
      case (random_below(8))
        0, 1: begin
          data[5:0] = 6'(loaded_profiles[random_below(loaded_profiles.size())]);
          id = post_write(RECORD_BASE + 16'(8 * granule), data, strb);
        end
        2: id = post_write(RECORD_BASE + 16'(8 * granule + 4), data, strb);
        3: id = post_write(PROFILE_BASE + 16'(64 * loaded_profiles[random_below(loaded_profiles.size())]
                                              + 4 * random_below(16)), data, strb);
        4: id = post_write(FREE_ADDRESS, random_below(256), strb);
        5: id = post_write(OWNER_ADDRESS, data, strb);
        6: id = post_write(16'(random_word()), data, strb);
        default: id = post_write(SLAB_BASE + 16'(4 * random_below(256)), data, strb);
      endcase
      if (chance(20)) id = post_write(OWNER_ADDRESS, random_word(), 4'(random_word()));
      wait_for(id);
      tick(random_below(6));
    end
  endtask

  task automatic random_reads(int count);
    int id;
    for (int step = 0; step < count; step++) begin
      case (random_below(8))
        0: id = post_read(STATUS_ADDRESS);
        1, 2: begin
          id = post_read(ALLOC_ADDRESS);
          wait_for(id);
          if (data_of[id][31]) id = post_read(SLAB_BASE + 16'(4 * data_of[id][7:0]));
        end
        3: id = post_read(SLAB_BASE + 16'(4 * random_below(256)));
        4: id = post_read(RECORD_BASE + 16'(8 * loaded_granules[random_below(loaded_granules.size())]
                                            + 4 * random_below(2)));
        5: id = post_read(PROFILE_BASE + 16'(64 * loaded_profiles[random_below(loaded_profiles.size())]
                                             + 4 * random_below(16)));
        6: id = post_read(OWNER_ADDRESS);
        default: id = post_read(16'(random_word()));
      endcase
      wait_for(id);
      tick(random_below(6));
    end
  endtask

  // start
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("vectors=%s", vector_path)) vector_path = "tests/cases/vectors.txt";
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    errors = 0;
    checked_headers = 0;
    partly_checked_headers = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    suppressed_slots = 0;
    deliveries = 0;
    lookup_percent = 50;
    slot_percent = 0;
    window_start = 1 << 30;
    window_end = 1 << 30;
    write_in_flight = 0;
    queued = 0;
    queued_latest = -1;
    slot_guard = 0;
    uncertain = 0;
    core_rst_n_next = 0;
    axi_rst_n_next = 0;
    core_rst_n_driven = 0;
    axi_rst_n_driven = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    previous_core_rst_n = 0;
    core_rst_n_retimed = 0;
    previous_core_rst_n_retimed = 0;
    previous_axi_rst_n = 0;
    axi_reset_sampled = 0;
    core_reset_acted = 0;
    axi_reset_acted = 0;
    in_core_reset = 1;
    core_reset_edge = 1;
    port_low_edge = 1;
    first_axi_edge_after_reset = 2;
    no_accept_from = 4;
    no_accept_until = 1 << 30;
    rebuild_must_until = 0;
    rebuild_may_until = 0;
    write_busy = 0;
    read_busy = 0;
    address_sent = 0;
    data_sent = 0;
    write_accepted = 0;
    read_accepted = 0;
    early_presented = 0;
    next_id = 1;
    ready_percent = 100;
    early_percent = 0;
    delay_limit = 0;
    bvalid_seen = 0;
    rvalid_seen = 0;
    bready_seen = 0;
    rready_seen = 0;
    write_transfer.active = 0;
    write_transfer.killed = 0;
    read_transfer.active = 0;
    read_transfer.killed = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      background[pipe] = BACKGROUND_IDLE;
      site_pending[pipe] = 0;
      slot_safe[pipe] = 0;
      hold_armed[pipe] = 0;
      window_headers[pipe] = 0;
      driven[pipe] = idle_pointer();
      driven_from_file[pipe] = 0;
      for (int granule = 0; granule < GRANULES; granule++) begin
        pipe_granule[pipe][granule] = '0;
        pipe_granule_known[pipe][granule] = '0;
      end
      for (int profile = 0; profile < PROFILES; profile++) begin
        pipe_profile[pipe][profile] = '0;
        pipe_profile_known[pipe][profile] = '0;
      end
    end
    begin
      register_state first;
      first = new();
      worlds.push_back(first);
    end
    ptr_valid = '0;
    ptr_slot = '0;
    ptr_addr = '0;
    ptr_count = '0;
    ptr_tag = '0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    s_axi_awprot = '0;
    s_axi_arprot = '0;

    $display("run %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "lookup": run_lookup();
      "back_to_back": run_back_to_back();
      "slot_writes": run_slot_writes();
      "alloc_free": run_alloc_free();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "reset_writes": run_reset_writes();
      "starved": run_starved();
      "vectors": run_vectors();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
