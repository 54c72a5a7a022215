// ------------------------------------------------------------------------------------------------
// prim_rst_sync.sv: reset synchronizer, asynchronous assertion
// ------------------------------------------------------------------------------------------------

module prim_rst_sync #(
  // Without the output stage, the output clears at once on rst_ni, with or without a clock
  parameter bit OutputStage = 1'b1
) (
  input  logic clk_i,
  input  logic rst_ni,
  output logic rst_no
);

  // Asynchronous assertion, synchronous release. The flops are kept, because synthesis would
  // otherwise merge two synchronizers on the same clock and reset into one chain.
  logic [1:0] sync_q;

  (* keep *)
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Fan-out stage. It is a scan flop, so the domain reset is controlled and observed by the
  // chains in test, and the two flops above need no test input.
  if (OutputStage) begin : gen_output_stage
    logic rst_q;

    always_ff @(posedge clk_i) begin
      rst_q <= sync_q[1];
    end

    assign rst_no = rst_q;
  end else begin : gen_no_output_stage
    assign rst_no = sync_q[1];
  end

endmodule
