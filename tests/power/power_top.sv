module power_top;
  timeunit 1ns;
  timeprecision 1ps;

  import fms_tb_pkg::*;

  fms_tb bench ();

  string window = "";
  real from_ns = -1.0;
  real to_ns = -1.0;
  int start_mark;

  // The activity dump starts at from_ns, set by the run's own option. The testbench's mark
  // of the window start is checked a quarter cycle later, when it is surely written, and the
  // run ends exactly at to_ns, so the dump covers the window and nothing more.
  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    case (window)
      "full": start_mark = MARK_FULL_START;
      "idle": start_mark = MARK_IDLE_START;
      default: begin
        $display("POWER ERROR unknown window '%s'", window);
        $finish;
      end
    endcase
    if (from_ns < 0.0 || to_ns <= from_ns) begin
      $display("POWER ERROR window %s from %0.1f to %0.1f ns", window, from_ns, to_ns);
      $finish;
    end

    #(from_ns + 0.25);
    if (bench.mark_ns[start_mark] != from_ns) begin
      $display("POWER ERROR window %s starts at %0.1f ns in this run, not %0.1f", window,
               bench.mark_ns[start_mark], from_ns);
      $finish;
    end
    #(to_ns - from_ns - 0.25);
    $display("POWER window %s from %0.1f to %0.1f ns", window, from_ns, to_ns);
    $finish;
  end

endmodule
