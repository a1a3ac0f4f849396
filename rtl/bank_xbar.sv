// ============================================================================
// bank_xbar.sv : spectrum bank requests from the four stages
// ============================================================================

module bank_xbar (
    // MDCT
    input  logic [3:0]   mdct_en,
    input  logic [3:0]   mdct_we,
    input  logic [31:0]  mdct_addr,
    input  logic [191:0] mdct_wdata,
    input  logic [7:0]   mdct_wmask,

    // SNS
    input  logic [3:0]   sns_en,
    input  logic [3:0]   sns_we,
    input  logic [31:0]  sns_addr,
    input  logic [191:0] sns_wdata,
    input  logic [7:0]   sns_wmask,

    // TNS
    input  logic [3:0]   tns_en,
    input  logic [3:0]   tns_we,
    input  logic [31:0]  tns_addr,
    input  logic [191:0] tns_wdata,
    input  logic [7:0]   tns_wmask,

    // rate loop
    input  logic [3:0]   rate_en,
    input  logic [3:0]   rate_we,
    input  logic [31:0]  rate_addr,
    input  logic [191:0] rate_wdata,
    input  logic [7:0]   rate_wmask,

    // banks
    output logic [3:0]   ram_en,
    output logic [3:0]   ram_we,
    output logic [31:0]  ram_addr,
    output logic [191:0] ram_wdata,
    output logic [7:0]   ram_wmask
);

    // The stages own the banks in turn, so a bank takes the request of
    // whichever stage enables it.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            ram_en[bank] = mdct_en[bank] | sns_en[bank] | tns_en[bank] | rate_en[bank];
            ram_we[bank] = (mdct_en[bank] & mdct_we[bank])
                         | (sns_en[bank] & sns_we[bank])
                         | (tns_en[bank] & tns_we[bank])
                         | (rate_en[bank] & rate_we[bank]);
            ram_addr[bank*8 +: 8] = ({8{mdct_en[bank]}} & mdct_addr[bank*8 +: 8])
                                  | ({8{sns_en[bank]}} & sns_addr[bank*8 +: 8])
                                  | ({8{tns_en[bank]}} & tns_addr[bank*8 +: 8])
                                  | ({8{rate_en[bank]}} & rate_addr[bank*8 +: 8]);
            ram_wdata[bank*48 +: 48] = ({48{mdct_en[bank]}} & mdct_wdata[bank*48 +: 48])
                                     | ({48{sns_en[bank]}} & sns_wdata[bank*48 +: 48])
                                     | ({48{tns_en[bank]}} & tns_wdata[bank*48 +: 48])
                                     | ({48{rate_en[bank]}} & rate_wdata[bank*48 +: 48]);
            ram_wmask[bank*2 +: 2] = ({2{mdct_en[bank]}} & mdct_wmask[bank*2 +: 2])
                                   | ({2{sns_en[bank]}} & sns_wmask[bank*2 +: 2])
                                   | ({2{tns_en[bank]}} & tns_wmask[bank*2 +: 2])
                                   | ({2{rate_en[bank]}} & rate_wmask[bank*2 +: 2]);
        end
    end

endmodule
