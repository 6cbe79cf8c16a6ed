module reset_sync_edge (
    input  logic clk,
    input  logic test_mode,
    input  logic reset_in_n,
    output logic reset_n
);

    // both edges of the reset pass through the chain, so the registers that
    // the other domain reads are cleared and released only at clock edges
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
    end

    assign reset_n = test_mode ? reset_in_n : second_stage;

endmodule
