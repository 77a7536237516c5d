// Clocks and resets

module rpr_tb_clocks (
  output logic clk,
  output logic pclk,
  output logic rst_n,
  output logic presetn
);

  import rpr_tb_pkg::*;

  real pclk_phase;
  int phase_step;
  string run_name;
  int run_seed;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    drive_delay = 0.1 * clk_period;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 0;
    end

    // derive the pclk phase from the run name
    phase_step = run_seed;
    for (int i = 0; i < run_name.len(); i++) begin
      phase_step += run_name[i];
    end

    // Keep pclk edges off every clk edge, so no sampling order between the domains is assumed.
    pclk_phase = 1.0 + clk_period * (0.13 + 0.0625 * (phase_step % 6));
    info($sformatf("clk %0.3f ns, pclk %0.3f ns with phase %0.3f ns", clk_period, pclk_period, pclk_phase));

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(pclk_period / 2.0);
          pclk = 1'b0;
          #(pclk_period / 2.0);
        end
      end
    join_none
  end

  // assert the main reset now, asynchronously
  task automatic assert_main();
    rst_n = 1'b0;
  endtask

  task automatic assert_apb();
    presetn = 1'b0;
  endtask

  // release after the reset was sampled low by the given number of clk edges
  task automatic release_main(int edges);
    repeat (edges) @(posedge clk);
    rst_n <= #(drive_delay) 1'b1;
  endtask

  task automatic release_apb(int edges);
    repeat (edges) @(posedge pclk);
    presetn <= #(drive_delay) 1'b1;
  endtask

  task automatic pulse_main(int edges);
    assert_main();
    release_main(edges);
  endtask

  task automatic pulse_apb(int edges);
    assert_apb();
    release_apb(edges);
  endtask

  // move to a random point inside a clk cycle
  task automatic random_offset();
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * ($urandom % 1000) / 1000.0));
  endtask

endmodule
