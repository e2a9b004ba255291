// Reset window harness around the top-level testbench

`timescale 1ns/1ps

module reset_window_tb;

  // The netlist sees each reset port 1 ps after the bench drives it, so that the late pins are
  // held at the value from before the fall.
  localparam realtime PORT_DELAY    = 0.001;
  localparam realtime RELEASE_DELAY = 0.001;

  ipr_tb bench ();

  int falls = 0;
  int held_total = 0;

  `include "reset_window_pins.svh"

  // hold the late pins that the port reaches until just after the next rising edge of their clock
  task automatic hold_port(input int port);
    int    count;
    string counts;

    counts = "";
    for (int domain = 0; domain < DOMAIN_COUNT; domain++) begin
      hold_pins(port, domain, count);
      held_total += count;
      counts = {counts, $sformatf(" %s %0d", DOMAIN_NAMES[domain], count)};
      fork
        automatic int which = domain;
        release_after_edge(port, which);
      join_none
    end
    falls++;
    $display("reset-window: %s falls at %0.3f ns, core cycle %0d, late pins held:%s", PORT_NAMES[port], $realtime,
             bench.cycle, counts);
  endtask

  task automatic release_after_edge(input int port, input int domain);
    int count;

    wait_edge(domain);
    #(RELEASE_DELAY);
    release_pins(port, domain, count);
  endtask

  final
    $display("reset-window: %0d reset falls, %0d late pins held in all", falls, held_total);

endmodule
