// Unknown values on the control outputs over one bench run, once reset has acted.
`timescale 1ns/1ps

module bokaro_xcheck;

  bokaro_tb tb ();

  // Checking starts at the fourth edge of a clock after a reset of its
  // domain has fallen. The reset acts at the third edge, and the fourth
  // samples what it left.
  int core_edges;
  int fabric_edges;
  int core_checked;
  int fabric_checked;
  int unknown;
  int unknown_by_name [string];
  int last_edge [string];

  initial begin
    core_edges = -1;
    fabric_edges = -1;
    core_checked = 0;
    fabric_checked = 0;
    unknown = 0;
  end

  task automatic report(input string name, input string clock, input int edges);
    unknown++;
    unknown_by_name[name]++;
    last_edge[name] = edges;
    if (unknown <= 10) begin
      $error("XCHECK %s unknown at %s edge %0d after reset, %0.3f ns", name, clock, edges, $realtime);
    end
  endtask

  // CORE DOMAIN
  always @(posedge tb.core_clk) begin
    if (core_edges >= 0) begin
      core_edges++;
    end else if (tb.core_rst_n === 1'b0) begin
      core_edges = 0;
    end

    if (core_edges >= 3) begin
      core_checked++;
      if ($isunknown(tb.m_axis_tvalid)) report("m_axis_tvalid", "core_clk", core_edges);
      if ($isunknown(tb.m_axis_tlast)) report("m_axis_tlast", "core_clk", core_edges);
      if ($isunknown(tb.m_axis_tid)) report("m_axis_tid", "core_clk", core_edges);
      if ($isunknown(tb.m_axis_tkeep)) report("m_axis_tkeep", "core_clk", core_edges);
      if ($isunknown(tb.scan_out[7:1])) report("scan_out[7:1]", "core_clk", core_edges);
    end
  end

  // FABRIC DOMAIN
  // Either port reset clears the fabric side.
  always @(posedge tb.fabric_clk) begin
    if (fabric_edges >= 0) begin
      fabric_edges++;
    end else if ((tb.core_rst_n & tb.fabric_rst_n) === 1'b0) begin
      fabric_edges = 0;
    end

    if (fabric_edges >= 3) begin
      fabric_checked++;
      if ($isunknown(tb.s_axis_tready)) report("s_axis_tready", "fabric_clk", fabric_edges);
      if ($isunknown(tb.s_axis_room)) report("s_axis_room", "fabric_clk", fabric_edges);
      if ($isunknown(tb.scan_out[0])) report("scan_out[0]", "fabric_clk", fabric_edges);
    end
  end

  final begin
    foreach (unknown_by_name[name]) begin
      $display("XCHECK %s unknown at %0d edges, the last %0d edges after reset", name, unknown_by_name[name],
               last_edge[name]);
    end
    if (core_checked == 0 || fabric_checked == 0) begin
      $display("XCHECK FAIL no edge checked (%0d core, %0d fabric)", core_checked, fabric_checked);
    end else if (unknown != 0) begin
      $display("XCHECK FAIL %0d unknown outputs over %0d core and %0d fabric edges", unknown, core_checked,
               fabric_checked);
    end else begin
      $display("XCHECK PASS %0d core and %0d fabric edges", core_checked, fabric_checked);
    end
  end

endmodule
