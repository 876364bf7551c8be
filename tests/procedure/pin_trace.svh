// Pin trace for the procedure check, one line per change: time in ns, pin, value

  int trace_file = 0;
  bit trace_open = 1'b0;

  initial begin
    string trace_name;
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      trace_open = (trace_file != 0);
    end
  end

  task automatic trace_note(input string text);
    if (trace_open)
      $fdisplay(trace_file, "%0.3f %s", $realtime, text);
  endtask

`define TRACE_PIN(name, signal) \
  always @(signal or posedge trace_open) \
    if (trace_open) \
      $fdisplay(trace_file, "%0.3f %s %b", $realtime, name, signal);
