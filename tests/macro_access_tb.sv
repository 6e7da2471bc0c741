// ------------------------------------------------------------------
// macro_access_tb.sv    Chip testbench with probes on every SRAM port
// ------------------------------------------------------------------

`timescale 1ps/1ps

// One probe watches one clock pin of a macro and the three enables that
// its Liberty access energies depend on. It prints runs of rising edges
// with equal spacing and equal enables, and every change of an enable.
module macro_clock_probe #(
  parameter string CELL  = "",
  parameter string SCOPE = "",
  parameter string MACRO = "u_ram.u_macro",
  parameter int    INDEX = 0,
  parameter string PORT  = "A_"
) (
  input logic clock,
  input logic men,
  input logic wen,
  input logic ren
);

  string      instance_name = $sformatf("%s[%0d].%s", SCOPE, INDEX, MACRO);
  logic [2:0] run_state     = 3'b000;
  longint     run_first_ps  = 0;
  longint     run_period_ps = 0;
  longint     run_edges     = 0;
  longint     last_ps       = 0;
  longint     total_edges   = 0;

  function automatic void report_run();
    if (run_edges > 0) begin
      $display("MACRO_EDGES %s %sCLK %0d %0d %0d %b", instance_name, PORT,
               run_first_ps, run_period_ps, run_edges, run_state);
    end
  endfunction

  function automatic void report_level(input string pin, input logic value);
    $display("MACRO_LEVEL %s %s%s %0d %b", instance_name, PORT, pin, $time, value);
  endfunction

  initial begin
    $display("MACRO_PROBE %s %sCLK %s", instance_name, PORT, CELL);
    report_level("MEN", men);
    report_level("WEN", wen);
    report_level("REN", ren);
  end

  always @(men) report_level("MEN", men);
  always @(wen) report_level("WEN", wen);
  always @(ren) report_level("REN", ren);

  // Sampled in the same step as the macro model samples them, before
  // any register of this edge has updated its output.
  always @(posedge clock) begin
    logic [2:0] state;
    longint     now;
    state = {men, wen, ren};
    now   = $time;
    if (run_edges == 1 && state == run_state) begin
      run_period_ps = now - run_first_ps;
      run_edges     = 2;
    end else if (run_edges > 1 && state == run_state && now - last_ps == run_period_ps) begin
      run_edges = run_edges + 1;
    end else begin
      report_run();
      run_state     = state;
      run_first_ps  = now;
      run_period_ps = 0;
      run_edges     = 1;
    end
    last_ps     = now;
    total_edges = total_edges + 1;
  end

  final begin
    report_run();
    $display("MACRO_DONE %s %sCLK %0d", instance_name, PORT, total_edges);
  end

endmodule

module macro_access_tb;

  burnet_acq_tb bench ();

  // ================================================================
  // Sample memories
  // ================================================================

  for (genvar m = 0; m < 4; m++) begin : g_sample
    macro_clock_probe #(
      .CELL  ("RM_IHPSG13_1P_256x64_c2_bm_bist"),
      .SCOPE ("u_core.u_sample_store.g_sample"),
      .MACRO ("u_ram.u_macro"),
      .INDEX (m),
      .PORT  ("A_")
    ) u_port_a (
      .clock (bench.dut.u_core.u_sample_store.g_sample[m].u_ram.u_macro.A_CLK),
      .men   (bench.dut.u_core.u_sample_store.g_sample[m].u_ram.u_macro.A_MEN),
      .wen   (bench.dut.u_core.u_sample_store.g_sample[m].u_ram.u_macro.A_WEN),
      .ren   (bench.dut.u_core.u_sample_store.g_sample[m].u_ram.u_macro.A_REN)
    );

    macro_clock_probe #(
      .CELL  ("RM_IHPSG13_1P_256x64_c2_bm_bist"),
      .SCOPE ("u_core.u_sample_store.g_sample"),
      .MACRO ("u_ram.u_macro"),
      .INDEX (m),
      .PORT  ("A_BIST_")
    ) u_port_a_bist (
      .clock (bench.dut.u_core.u_sample_store.g_sample[m].u_ram.u_macro.A_BIST_CLK),
      .men   (bench.dut.u_core.u_sample_store.g_sample[m].u_ram.u_macro.A_BIST_MEN),
      .wen   (bench.dut.u_core.u_sample_store.g_sample[m].u_ram.u_macro.A_BIST_WEN),
      .ren   (bench.dut.u_core.u_sample_store.g_sample[m].u_ram.u_macro.A_BIST_REN)
    );
  end

  // ================================================================
  // Coherent and noncoherent sums
  // ================================================================

  for (genvar b = 0; b < 4; b++) begin : g_bank
    macro_clock_probe #(
      .CELL  ("RM_IHPSG13_2P_256x32_c2_bm_bist"),
      .SCOPE ("u_core.g_bank"),
      .MACRO ("u_coherent_acc.u_ram.u_macro"),
      .INDEX (b),
      .PORT  ("A_")
    ) u_coherent_a (
      .clock (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.A_CLK),
      .men   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.A_MEN),
      .wen   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.A_WEN),
      .ren   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.A_REN)
    );

    macro_clock_probe #(
      .CELL  ("RM_IHPSG13_2P_256x32_c2_bm_bist"),
      .SCOPE ("u_core.g_bank"),
      .MACRO ("u_coherent_acc.u_ram.u_macro"),
      .INDEX (b),
      .PORT  ("A_BIST_")
    ) u_coherent_a_bist (
      .clock (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.A_BIST_CLK),
      .men   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.A_BIST_MEN),
      .wen   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.A_BIST_WEN),
      .ren   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.A_BIST_REN)
    );

    macro_clock_probe #(
      .CELL  ("RM_IHPSG13_2P_256x32_c2_bm_bist"),
      .SCOPE ("u_core.g_bank"),
      .MACRO ("u_coherent_acc.u_ram.u_macro"),
      .INDEX (b),
      .PORT  ("B_")
    ) u_coherent_b (
      .clock (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.B_CLK),
      .men   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.B_MEN),
      .wen   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.B_WEN),
      .ren   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.B_REN)
    );

    macro_clock_probe #(
      .CELL  ("RM_IHPSG13_2P_256x32_c2_bm_bist"),
      .SCOPE ("u_core.g_bank"),
      .MACRO ("u_coherent_acc.u_ram.u_macro"),
      .INDEX (b),
      .PORT  ("B_BIST_")
    ) u_coherent_b_bist (
      .clock (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.B_BIST_CLK),
      .men   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.B_BIST_MEN),
      .wen   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.B_BIST_WEN),
      .ren   (bench.dut.u_core.g_bank[b].u_coherent_acc.u_ram.u_macro.B_BIST_REN)
    );

    macro_clock_probe #(
      .CELL  ("RM_IHPSG13_1P_256x32_c2_bm_bist"),
      .SCOPE ("u_core.g_bank"),
      .MACRO ("u_noncoherent_acc.u_ram.u_macro"),
      .INDEX (b),
      .PORT  ("A_")
    ) u_noncoherent_a (
      .clock (bench.dut.u_core.g_bank[b].u_noncoherent_acc.u_ram.u_macro.A_CLK),
      .men   (bench.dut.u_core.g_bank[b].u_noncoherent_acc.u_ram.u_macro.A_MEN),
      .wen   (bench.dut.u_core.g_bank[b].u_noncoherent_acc.u_ram.u_macro.A_WEN),
      .ren   (bench.dut.u_core.g_bank[b].u_noncoherent_acc.u_ram.u_macro.A_REN)
    );

    macro_clock_probe #(
      .CELL  ("RM_IHPSG13_1P_256x32_c2_bm_bist"),
      .SCOPE ("u_core.g_bank"),
      .MACRO ("u_noncoherent_acc.u_ram.u_macro"),
      .INDEX (b),
      .PORT  ("A_BIST_")
    ) u_noncoherent_a_bist (
      .clock (bench.dut.u_core.g_bank[b].u_noncoherent_acc.u_ram.u_macro.A_BIST_CLK),
      .men   (bench.dut.u_core.g_bank[b].u_noncoherent_acc.u_ram.u_macro.A_BIST_MEN),
      .wen   (bench.dut.u_core.g_bank[b].u_noncoherent_acc.u_ram.u_macro.A_BIST_WEN),
      .ren   (bench.dut.u_core.g_bank[b].u_noncoherent_acc.u_ram.u_macro.A_BIST_REN)
    );
  end

endmodule
