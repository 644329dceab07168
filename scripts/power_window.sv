// Activity dump over one window of a bench run

`timescale 1ns / 1ps

module tru_power_window;
  real from_ns;
  real to_ns;
  string file;

  // dump from the window's start and end the run at its close
  // The run ends with the window, because the power analysis takes the dump's last time as its end.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", file))
        file = "activity.vcd";
      #(from_ns);
      $display("POWER WINDOW open at %0.1f ns", $realtime);
      $dumpfile(file);
      $dumpvars(0, tru_tb.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW closed at %0.1f ns", $realtime);
      $finish;
    end
  end
endmodule

bind tru_tb tru_power_window u_power_window ();
