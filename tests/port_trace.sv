// Port trace of one bench run: a line for every edge of each clock.
`timescale 1ns/1ps

module bokaro_port_trace;

  bokaro_tb tb ();

  int trace;
  string path;

  initial begin
    if (!$value$plusargs("trace_file=%s", path)) begin
      $fatal(1, "no +trace_file=PATH given");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", path);
    end
  end

  // CORE CLOCK EDGES
  // Payload fields are written only with TVALID high, because they carry
  // nothing otherwise and a restructured design may leave other values there.
  always @(posedge tb.core_clk) begin
    if (tb.m_axis_tvalid === 1'b1) begin
      $fwrite(trace, "c %b%b%b %b %h %h %h\n", tb.core_rst_n, tb.m_axis_tready, tb.m_axis_tvalid,
              tb.m_axis_tlast, tb.m_axis_tid, tb.m_axis_tkeep, tb.m_axis_tdata);
    end else begin
      $fwrite(trace, "c %b%b%b\n", tb.core_rst_n, tb.m_axis_tready, tb.m_axis_tvalid);
    end
  end

  // FABRIC CLOCK EDGES
  always @(posedge tb.fabric_clk) begin
    if (tb.s_axis_tvalid === 1'b1) begin
      $fwrite(trace, "f %b%b%b %h %b %h %h %h\n", tb.fabric_rst_n, tb.s_axis_tvalid, tb.s_axis_tready,
              tb.s_axis_room, tb.s_axis_tlast, tb.s_axis_tid, tb.s_axis_tkeep, tb.s_axis_tdata);
    end else begin
      $fwrite(trace, "f %b%b%b %h\n", tb.fabric_rst_n, tb.s_axis_tvalid, tb.s_axis_tready, tb.s_axis_room);
    end
  end

  final begin
    $fclose(trace);
  end

endmodule
