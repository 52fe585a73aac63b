// Port of one moment table shared by the merge, the solver and the host.
module tse_table_port (
    input  logic         clk,
    input  logic         rst,
    input  logic         mrg_rd,
    input  logic         mrg_wr,
    input  logic [5:0]   mrg_addr,
    input  logic [255:0] mrg_wdata,
    input  logic         sol_req,
    input  logic [5:0]   sol_addr,
    output logic         sol_gnt,
    input  logic         host_req,
    input  logic [5:0]   host_addr,
    output logic         host_gnt,
    output logic [255:0] rdata,
    output logic         mrg_rvalid,
    output logic         sol_rvalid,
    output logic         host_rvalid,
    output logic         sram_ce,
    output logic         sram_we,
    output logic [5:0]   sram_addr,
    output logic [255:0] sram_wd,
    input  logic [255:0] sram_rd
);

    // ARBITRATION
    // The merge owns its slots outright, the solver takes any other cycle, and
    // the host only a cycle that neither wants. Nothing is taken in reset.
    logic merge;

    assign merge = (mrg_rd | mrg_wr) & ~rst;
    assign sol_gnt = sol_req & ~merge & ~rst;
    assign host_gnt = host_req & ~merge & ~sol_req & ~rst;

    assign sram_ce = merge | sol_gnt | host_gnt;
    assign sram_we = mrg_wr & ~rst;
    assign sram_addr = merge ? mrg_addr : (sol_req ? sol_addr : host_addr);
    assign sram_wd = mrg_wdata;

    // READ DATA
    logic [2:0] issued_q;       // merge, solver, host
    logic [2:0] valid_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            issued_q <= 3'b000;
            valid_q <= 3'b000;
        end else begin
            issued_q <= {host_gnt, sol_gnt, mrg_rd};
            valid_q <= issued_q;
        end
    end

    always_ff @(posedge clk) begin
        if (|issued_q)
            rdata <= sram_rd;
    end

    assign mrg_rvalid = valid_q[0];
    assign sol_rvalid = valid_q[1];
    assign host_rvalid = valid_q[2];

endmodule
