// Beacon correlator and pilot power unit
module cdr_correlator #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  cfg_size,
    input  wire [7:0]  cfg_beacon_threshold,
    input  wire [7:0]  cfg_band_threshold,
    input  wire        search_start,
    input  wire        clear_start,
    input  wire        decide_start,
    input  wire        pilot_symbol,
    input  wire [1:0]  bin_valid,
    input  wire [10:0] bin_index0,
    input  wire [10:0] bin_index1,
    input  wire [31:0] bin_value0,
    input  wire [31:0] bin_value1,
    output wire        search_busy,
    output wire        search_done,
    output wire        clear_busy,
    output wire        clear_done,
    output wire        decide_busy,
    output wire        decide_done,
    output wire        res_found,
    output wire [7:0]  res_offset,
    output wire [23:0] res_metric,
    output wire [17:0] res_search_cycles,
    output wire [2:0]  res_mode,
    output wire [1:0]  res_sideband,
    output wire [1:0]  pair_en,
    output wire [19:0] pair_addr,
    input  wire [63:0] pair_rdata,
    output wire        mem_en,
    output wire        mem_we,
    output wire [9:0]  mem_addr,
    output wire [31:0] mem_wdata,
    input  wire [31:0] mem_rdata
);

cdr_corr_search #(
    .LANES (LANES)
) u_search (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_size             (cfg_size),
    .cfg_beacon_threshold (cfg_beacon_threshold),
    .search_start         (search_start),
    .search_busy          (search_busy),
    .search_done          (search_done),
    .res_found            (res_found),
    .res_offset           (res_offset),
    .res_metric           (res_metric),
    .res_search_cycles    (res_search_cycles),
    .pair_en              (pair_en),
    .pair_addr            (pair_addr),
    .pair_rdata           (pair_rdata)
);

cdr_corr_pilot u_pilot (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_size           (cfg_size),
    .cfg_band_threshold (cfg_band_threshold),
    .clear_start        (clear_start),
    .decide_start       (decide_start),
    .pilot_symbol       (pilot_symbol),
    .carrier_offset     (res_offset),
    .bin_valid          (bin_valid),
    .bin_index0         (bin_index0),
    .bin_index1         (bin_index1),
    .bin_value0         (bin_value0),
    .bin_value1         (bin_value1),
    .clear_busy         (clear_busy),
    .clear_done         (clear_done),
    .decide_busy        (decide_busy),
    .decide_done        (decide_done),
    .res_mode           (res_mode),
    .res_sideband       (res_sideband),
    .mem_en             (mem_en),
    .mem_we             (mem_we),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_rdata          (mem_rdata)
);

endmodule
