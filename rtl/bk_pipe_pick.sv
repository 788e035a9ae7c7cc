// Issue picker of one decode pipeline: the context in stage 3 first, then parked contexts round-robin.
module bk_pipe_pick (
  input  logic       clk,
  input  logic       rst,
  input  logic       cont_req,     // context in stage 3 stays ready
  input  logic [1:0] cont_slot,
  input  logic [3:0] park_req,     // parked contexts ready to issue
  output logic       grant_valid,
  output logic [1:0] grant_slot,
  output logic       grant_cont
);

  // ROUND-ROBIN ORDER
  logic [1:0] last_park;
  logic [3:0] rotated;
  logic [1:0] step;
  logic [1:0] park_slot;

  assign rotated = 4'({park_req, park_req} >> (last_park + 2'd1));

  always_comb begin
    step = 2'd0;
    if (rotated[0]) begin
      step = 2'd0;
    end else if (rotated[1]) begin
      step = 2'd1;
    end else if (rotated[2]) begin
      step = 2'd2;
    end else if (rotated[3]) begin
      step = 2'd3;
    end
  end

  assign park_slot = last_park + 2'd1 + step;

  // GRANT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_slot <= 2'd0;
      grant_cont <= 1'b0;
      last_park <= 2'd3;
    end else begin
      grant_valid <= cont_req | (|park_req);
      grant_cont <= cont_req;
      if (cont_req) begin
        grant_slot <= cont_slot;
      end else begin
        grant_slot <= park_slot;
      end
      if (!cont_req && (|park_req)) begin
        last_park <= park_slot;
      end
    end
  end

endmodule
