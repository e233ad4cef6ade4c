module profile_access (
  input  logic               core_clk,
  input  logic               scan_en,

  input  logic               write_valid,
  input  logic [2:0]         write_select,
  input  logic [5:0]         write_index,
  input  logic [255:0]       write_data,

  input  logic               read_valid,
  input  logic [3:0]         first_bank,
  input  logic [3:0][5:0]    bank_index,

  output logic [1:0]         profile_enable,
  output logic [1:0]         profile_write,
  output logic [5:0]         profile_address,
  output logic [255:0]       profile_write_data
);

  logic [1:0] write_next;
  logic       delay_clk;
  logic [5:0] delayed_index;

  // profile write delay
  assign write_next[0] = write_valid & (write_select == 3'd4);
  assign write_next[1] = write_valid & (write_select == 3'd5);

  // The delayed enable carries no reset: a write that the input register has
  // taken lands in the profile macro one edge after the banks, even when a
  // reset starts at that edge. It follows write_valid, which is reset.
  always_ff @(posedge core_clk) begin
    profile_write <= write_next;
  end

  clock_gate u_delay_gate (
    .clk       (core_clk),
    .enable    (|write_next),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delayed_index <= write_index;
    profile_write_data <= write_data;
  end

  // profile addressing
  // Keep the bank outputs to a single and-or level on registered one-hot
  // selects, because this macro-to-macro path is the longest in the partition.
  assign profile_address = ({6{|profile_write}} & delayed_index)
                         | ({6{first_bank[0]}} & bank_index[0])
                         | ({6{first_bank[1]}} & bank_index[1])
                         | ({6{first_bank[2]}} & bank_index[2])
                         | ({6{first_bank[3]}} & bank_index[3]);

  assign profile_enable = {2{read_valid}} | profile_write;

endmodule
