// Activity dump of the netlist under zcmp_tb for one power window.
`timescale 1ns/1ps
module zcmp_power_dump;

  real   from_ns;
  real   to_ns;
  string file_name = "power.vcd";

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      void'($value$plusargs("power_vcd=%s", file_name));
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, zcmp_tb.dut);

      // The run stops just past the window, so that the clock edge at its end is the last time dumped.
      #(to_ns - from_ns + 0.001);
      $display("POWER DUMP %s from %0.1f ns to %0.1f ns", file_name, from_ns, to_ns);
      $finish;
    end
  end

endmodule

bind zcmp_tb zcmp_power_dump u_power_dump ();
