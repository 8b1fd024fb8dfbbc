// Single-port SRAM with free read data

// The read data is any value, so a proof holds for every content. As in the kit's model, A_DOUT changes only on an
// enabled read, and a write with A_REN low leaves it. BAD makes every enabled cycle change it.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    (* anyseq *) wire [63:0] read_value;
    reg [63:0] dr_r;

    always @(posedge A_CLK) begin
`ifdef BAD
        if (A_MEN) dr_r <= read_value;
`else
        if (A_MEN && A_REN) dr_r <= read_value;
`endif
    end

    assign A_DOUT = dr_r;

endmodule
