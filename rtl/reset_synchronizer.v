// Reset synchronizer that takes both assertion and release at a clock edge.
module reset_synchronizer (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg first_stage;
    reg second_stage;

    // The stages sample the reset like data, so they carry no reset of their own.
    always @(posedge clk) begin
        first_stage <= reset_n_in;
        second_stage <= first_stage;
    end

    // TEST BYPASS
    assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
