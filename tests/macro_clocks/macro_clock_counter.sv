// Macro clock pin counter

`timescale 1ns/1fs

module macro_clock_counter #(
  parameter string PIN = ""
) (
  input logic port,
  input logic source,
  input logic enable,
  input logic pin
);

  longint port_edges = 0;
  longint source_edges = 0;
  longint accesses = 0;
  longint toggles = 0;
  longint unknown_enables = 0;
  longint unknown_pins = 0;

  // Keep the enable as it stood before the current time step
  // The flops behind the enable switch on the same edge as the gate's clock, and a zero-delay run
  // orders those events freely, so the edge is judged by the value from the earlier time step.
  logic    enable_before = 1'bx;
  logic    enable_last = 1'bx;
  realtime enable_changed = -1.0;

  always @(enable) begin
    if ($realtime != enable_changed)
      enable_before = enable_last;
    enable_last = enable;
    enable_changed = $realtime;
  end

  // Count the edges
  always @(posedge port)
    if (port === 1'b1)
      port_edges++;

  always @(posedge source)
    if (source === 1'b1) begin
      logic sampled;
      sampled = (enable_changed == $realtime) ? enable_before : enable_last;
      source_edges++;
      if (sampled === 1'b1)
        accesses++;
      else if (sampled !== 1'b0 && source_edges > 1)
        unknown_enables++;
    end

  always @(posedge pin)
    if (pin === 1'b1)
      toggles++;

  always @(pin)
    if (pin !== 1'b0 && pin !== 1'b1 && source_edges > 1)
      unknown_pins++;

  // Append this pin's counts to the count file
  final begin
    string path;
    int    file;
    if (!$value$plusargs("macro_clock_counts=%s", path))
      path = "macro_clock_counts.txt";
    file = $fopen(path, "a");
    $fdisplay(file, "pin %s port_edges %0d source_edges %0d accesses %0d toggles %0d unknown_enables %0d unknown_pins %0d",
              PIN, port_edges, source_edges, accesses, toggles, unknown_enables, unknown_pins);
    $fclose(file);
  end

endmodule
