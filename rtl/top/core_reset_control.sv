module core_reset_control (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_rst_retimed_n,
  output logic port_reset,
  output logic port_hold
);

  logic reset_sample;
  logic reset_delay;
  logic reset_late;

  // Every core register, the partitions' included, is reset from this copy one edge after the port.
  // The reset then has a whole cycle to cross the die instead of the half left by its input budget.
  always_ff @(posedge core_clk) begin
    core_rst_retimed_n <= core_rst_n;
  end

  // capture and delay
  always_ff @(posedge core_clk) begin
    reset_sample <= !core_rst_retimed_n;
    reset_delay <= reset_sample;
    reset_late <= reset_delay;
  end

  // The port reset acts from the third edge after the first low sample and lasts at least two cycles.
  // By then the axi side has seen port_hold and dropped READY, so no transfer is accepted at an edge it acts on.
  always_ff @(posedge core_clk) begin
    port_reset <= reset_delay || reset_late;
    port_hold <= !core_rst_retimed_n || reset_sample || reset_delay || reset_late;
  end

endmodule
