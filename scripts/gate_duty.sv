// DUT instance of the testbench
`ifndef GATE_DUTY_DUT
`define GATE_DUTY_DUT puffin_vld_tb.dut
`endif

module puffin_gate_duty #(
  parameter string MODULE = "",
  parameter string PORT = "",
  parameter bit GATED = 0       // gated_clock carries the gate's output
) (
  input wire clk,
  input wire enable,
  input wire test_enable,
  input wire gated_clock
);

  // RESET WINDOW
  // Counting starts at the release of the first reset of a domain and pauses
  // while that reset is low again. Both windows are kept, since the probe only
  // learns at the end which root clock drives it.
  bit core_reset_seen = 0;
  bit apb_reset_seen = 0;

  always @(negedge `GATE_DUTY_DUT.rst_n) core_reset_seen = 1;
  always @(negedge `GATE_DUTY_DUT.presetn) apb_reset_seen = 1;

  wire core_window = core_reset_seen && `GATE_DUTY_DUT.rst_n === 1'b1;
  wire apb_window = apb_reset_seen && `GATE_DUTY_DUT.presetn === 1'b1;

  // COUNTS
  longint core_edges = 0;       // own clock edges in the clk window
  longint core_enabled = 0;
  longint core_unknown = 0;     // enable neither 0 nor 1
  longint core_test = 0;        // test_enable not 0
  longint core_root_edges = 0;  // clk edges in the same window
  longint core_pulses = 0;      // gated_clock edges in the same window
  longint apb_edges = 0;
  longint apb_enabled = 0;
  longint apb_unknown = 0;
  longint apb_test = 0;
  longint apb_root_edges = 0;
  longint apb_pulses = 0;

  always @(posedge clk) begin
    if (core_window) begin
      core_edges++;
      if (enable === 1'b1)
        core_enabled++;
      else if (enable !== 1'b0)
        core_unknown++;
      if (test_enable !== 1'b0)
        core_test++;
    end
    if (apb_window) begin
      apb_edges++;
      if (enable === 1'b1)
        apb_enabled++;
      else if (enable !== 1'b0)
        apb_unknown++;
      if (test_enable !== 1'b0)
        apb_test++;
    end
  end

  always @(posedge gated_clock) begin
    if (core_window)
      core_pulses++;
    if (apb_window)
      apb_pulses++;
  end

  always @(posedge `GATE_DUTY_DUT.clk)
    if (core_window)
      core_root_edges++;

  always @(posedge `GATE_DUTY_DUT.pclk)
    if (apb_window)
      apb_root_edges++;

  // ROOT CLOCK
  // Every own rising edge is matched in time against the last rising edge of
  // clk and of pclk. The match is made at the falling edge, by which time all
  // three rise times of the step have been written.
  realtime own_rise = -1.0;
  realtime core_rise = -1.0;
  realtime apb_rise = -1.0;
  longint own_rises = 0;
  longint core_matches = 0;
  longint apb_matches = 0;

  always @(posedge clk) own_rise = $realtime;
  always @(posedge `GATE_DUTY_DUT.clk) core_rise = $realtime;
  always @(posedge `GATE_DUTY_DUT.pclk) apb_rise = $realtime;

  always @(negedge clk)
    if (own_rise >= 0.0) begin
      own_rises++;
      if (own_rise == core_rise)
        core_matches++;
      if (own_rise == apb_rise)
        apb_matches++;
    end

  // REPORT
  final begin
    string root;
    longint counts [6];
    root = "none";
    if (own_rises > 0 && core_matches == own_rises && apb_matches < own_rises)
      root = "clk";
    else if (own_rises > 0 && apb_matches == own_rises && core_matches < own_rises)
      root = "pclk";
    if (root == "pclk")
      counts = '{apb_enabled, apb_edges, apb_root_edges, apb_unknown, apb_test, apb_pulses};
    else
      counts = '{core_enabled, core_edges, core_root_edges, core_unknown, core_test, core_pulses};
    if (!GATED)
      counts[5] = -1;
    $display("GATE_DUTY %m module=%s port=%s clock=%s enabled=%0d edges=%0d root_edges=%0d unknown=%0d test=%0d pulses=%0d",
             MODULE, PORT, root, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);
  end

endmodule

// BINDINGS
bind puffin_clock_gate puffin_gate_duty #(.MODULE("puffin_clock_gate"), .PORT("enable"), .GATED(1))
  u_gate_duty (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clock(gclk));

bind puffin_mem_top puffin_gate_duty #(.MODULE("puffin_mem_top"), .PORT("en"))
  u_en_duty (.clk(clk), .enable(en), .test_enable(1'b0), .gated_clock(1'b0));

bind puffin_mem_fifo puffin_gate_duty #(.MODULE("puffin_mem_fifo"), .PORT("wr_en"))
  u_wr_en_duty (.clk(clk), .enable(wr_en), .test_enable(1'b0), .gated_clock(1'b0));

bind puffin_mem_fifo puffin_gate_duty #(.MODULE("puffin_mem_fifo"), .PORT("rd_en"))
  u_rd_en_duty (.clk(clk), .enable(rd_en), .test_enable(1'b0), .gated_clock(1'b0));

bind puffin_mem_flag puffin_gate_duty #(.MODULE("puffin_mem_flag"), .PORT("en"))
  u_en_duty (.clk(clk), .enable(en), .test_enable(1'b0), .gated_clock(1'b0));
