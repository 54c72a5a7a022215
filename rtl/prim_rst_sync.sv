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

  // Fan-out stage. It clears at once on rst_ni as well, so the domain is in reset from the fall
  // of rst_ni on, whether or not clk_i runs, and leaves it on the third edge after the release.
  // Its D is 0 when the clear is released, so the release needs no synchronization of its own.
  if (OutputStage) begin : gen_output_stage
    logic rst_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        rst_q <= 1'b0;
      end else begin
        rst_q <= sync_q[1];
      end
    end

    assign rst_no = rst_q;
  end else begin : gen_no_output_stage
    assign rst_no = sync_q[1];
  end

endmodule
