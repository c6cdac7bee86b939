// Core reset sequencing: memories blocked first, core flops reset a cycle later

module reset_control (
    input  logic clk,
    input  logic rst_n,
    output logic mem_block,
    output logic core_rst_n
);

    // These flops have no async reset, so rst_n acts on clk_core edges only.
    // An asynchronous assertion could reach the address and enable flops of
    // a memory port on different sides of an edge and corrupt a kept word.
    logic rst_meta;
    logic rst_sync;

    always_ff @(posedge clk) begin
        rst_meta   <= rst_n;
        rst_sync   <= rst_meta;
        mem_block  <= ~rst_sync;
        core_rst_n <= ~mem_block;
    end

endmodule
