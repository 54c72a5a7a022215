// ------------------------------------------------------------------------------------------------
// tad_ring_node.sv: register ring node on the ring clock
// ------------------------------------------------------------------------------------------------

module tad_ring_node
  import tad_pkg::*;
(
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic [RingByteW-1:0] data_i,
  input  logic                 frame_i,
  output logic [RingByteW-1:0] data_o,
  output logic                 frame_o,
  output logic                 launch_o,
  output logic                 write_o,
  output logic [15:0]          addr_o,
  output logic [31:0]          wdata_o,
  input  logic                 pending_i,
  input  logic                 core_ready_i,
  input  logic [31:0]          rdata_i,
  input  logic                 err_i
);

  localparam int unsigned Stages    = RingNodeLat;
  localparam int unsigned EditStage = Stages - 2;
  localparam int unsigned IdxW      = $clog2(RingFrameBytes);
  localparam logic [IdxW-1:0] LastIdx = IdxW'(RingFrameBytes - 1);

  logic [Stages-1:0][RingByteW-1:0] data_q;
  logic [Stages-1:0]                frame_q;

  // ----------------------------------------------------------------------------------------------
  // Frame parse
  // ----------------------------------------------------------------------------------------------

  // idx_q is the index of the byte in stage 0
  logic [IdxW-1:0] idx_q;
  logic [IdxW-1:0] idx_in;

  assign idx_in = (frame_q[0] && idx_q != LastIdx) ? idx_q + IdxW'(1) : '0;

  // With byte 7 at the input, bytes 0 to 6 of the frame are in stages 6 to 0
  logic       complete;
  ring_op_e   op;
  logic [5:0] node;
  logic       addressed;
  logic       access;

  assign complete  = frame_i && (idx_in == LastIdx);
  assign op        = ring_op_e'(data_q[6][7:6]);
  assign node      = data_q[6][5:0];
  assign addressed = complete && (node == RingNodeId) && (op != RingOpNone);
  assign access    = (op == RingOpRead) || (op == RingOpWrite);

  assign launch_o = addressed && access && core_ready_i && !pending_i;
  assign write_o  = op == RingOpWrite;
  assign addr_o   = {data_q[5], data_q[4]};
  assign wdata_o  = {data_q[3], data_q[2], data_q[1], data_q[0]};

  // ----------------------------------------------------------------------------------------------
  // Result of the frame passing the edit stage
  // ----------------------------------------------------------------------------------------------

  // edit_idx_q is the index of the byte in the stage before the edit stage
  logic            edit_q;
  logic [IdxW-1:0] edit_idx_q;
  logic            edit_read_q;
  logic            fixed_q;
  ring_status_e    fixed_stat_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      idx_q        <= '0;
      edit_q       <= 1'b0;
      edit_idx_q   <= '0;
      edit_read_q  <= 1'b0;
      fixed_q      <= 1'b0;
      fixed_stat_q <= RingStatNone;
    end else begin
      idx_q <= idx_in;
      if (complete) begin
        edit_q       <= addressed;
        edit_idx_q   <= '0;
        edit_read_q  <= op == RingOpRead;
        fixed_q      <= !launch_o;
        fixed_stat_q <= (access && core_ready_i) ? RingStatBusy : RingStatError;
      end else if (edit_q) begin
        edit_q     <= edit_idx_q != LastIdx;
        edit_idx_q <= edit_idx_q + IdxW'(1);
      end
    end
  end

  ring_status_e        status;
  logic [RingByteW-1:0] edit_byte;

  assign status = fixed_q ? fixed_stat_q : (err_i ? RingStatError : RingStatOk);

  // Bytes 3 to 6 carry read data, byte 7 the status
  always_comb begin
    edit_byte = data_q[EditStage-1];
    if (edit_q && edit_idx_q == LastIdx) begin
      edit_byte = status;
    end else if (edit_q && edit_read_q && edit_idx_q >= IdxW'(3)) begin
      edit_byte = (status == RingStatOk) ? rdata_i[8*(6-32'(edit_idx_q)) +: 8] : '0;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Forwarding pipeline
  // ----------------------------------------------------------------------------------------------

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      data_q  <= '0;
      frame_q <= '0;
    end else begin
      data_q[0]  <= data_i;
      frame_q[0] <= frame_i;
      for (int s = 1; s < Stages; s++) begin
        data_q[s]  <= (s == EditStage) ? edit_byte : data_q[s-1];
        frame_q[s] <= frame_q[s-1];
      end
    end
  end

  assign data_o  = data_q[Stages-1];
  assign frame_o = frame_q[Stages-1];

  // ----------------------------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------------------------

  // The access of a frame completes before its read data and status leave
  AccessDoneBeforeEdit_A: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !(edit_q && !fixed_q && edit_idx_q == IdxW'(3) && pending_i));

endmodule
