// Westbury shared constants

// Include inside a module body. Set WESTBURY_ATTR_PIPES to 1 for a
// one-pipeline build.
`ifndef WESTBURY_ATTR_PIPES
`define WESTBURY_ATTR_PIPES 2
`endif

localparam integer ATTR_PIPES = `WESTBURY_ATTR_PIPES;
localparam integer FMA_STAGES = 5;
localparam integer PLANE_TO_COMPONENT = 41;
localparam integer FRAME = 12;
localparam integer TILE_GROUPS = 6;
localparam integer OUT_GROUPS = 8;
localparam integer OUT_ROWS = 128;
localparam integer RESULT_LATENCY = 11;
