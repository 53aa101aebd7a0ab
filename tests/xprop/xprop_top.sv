module xprop_top;
  timeunit 1ns;
  timeprecision 1ps;

  fms_tb bench ();

  longint checked = 0;
  longint unknown = 0;
  longint valid_cycles = 0;

  // sampled with the testbench's own output check, once its reset model has acted
  always @(negedge bench.clk) begin
    if (bench.checking) begin
      checked++;
      if (bench.mir_valid === 1'b1) valid_cycles++;
      if ($isunknown({bench.mir_valid, bench.mir_type}) ||
          (bench.mir_valid !== 1'b0 && $isunknown(bench.mir_data))) begin
        unknown++;
        if (unknown <= 10)
          $display("XPROP unknown at %0.1f ns: mir_valid %b mir_type %b mir_data %h", $realtime, bench.mir_valid,
                   bench.mir_type, bench.mir_data);
      end
    end
  end

  final begin
    $display("XPROP cycles %0d valid %0d unknown %0d", checked, valid_cycles, unknown);
  end

endmodule
