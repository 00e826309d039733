package bfc_pkg;

  // scan chains, ten on the core clock up to three lanes and twelve at four, and the ring chain last
  function automatic int scan_chains(int lanes);
    return lanes < 4 ? 11 : 13;
  endfunction

  // Lane codes have two bits up to three lanes and three bits at four. Code 3 or 4 reads a status word.
  function automatic int lane_code_bits(int lanes);
    return lanes < 4 ? 2 : 3;
  endfunction

  function automatic int status_code(int lanes);
    return lanes < 4 ? 3 : 4;
  endfunction

  // ring frame fields
  localparam int RING_HOP_W  = 4;
  localparam int RING_ADDR_W = 10;
  localparam int RING_DATA_W = 32;

  localparam logic [1:0] RESP_REQUEST = 2'b00;
  localparam logic [1:0] RESP_OK      = 2'b01;
  localparam logic [1:0] RESP_ERROR   = 2'b10;

  // configuration that commits and applies on a slot tag, beside the weights
  typedef struct packed {
    logic [15:0] scale;
    logic [15:0] nco_increment;
    logic        numerology_15khz;
    logic [9:0]  grid_words;
    logic [11:0] prefix_first;
    logic [11:0] prefix_normal;
    logic [4:0]  symbols;
  } lane_config_t;

  localparam int WEIGHT_W = 10;

  // reset values of a lane's shadow, pending and active sets
  localparam lane_config_t LANE_CONFIG_RESET = '{
    scale:            16'd0,
    nco_increment:    16'd0,
    numerology_15khz: 1'b0,
    grid_words:       10'd512,
    prefix_first:     12'd352,
    prefix_normal:    12'd288,
    symbols:          5'd14
  };

endpackage
