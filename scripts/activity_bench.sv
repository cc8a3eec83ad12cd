// Top-level testbench run on the final netlist with its activity written for power analysis.
`timescale 1ns / 1ps

module activity_bench #(
  parameter int LANES = 1
);

  tb_siarnaq_pcs #(.LANES (LANES)) bench ();

  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file)) begin
      $display("BENCH FAIL no +activity file named");
      $finish;
    end
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
