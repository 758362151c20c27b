// Lorcha-TSE shared sizes
package tse_pkg;

  // Partition sizes
  localparam int SLICES = 8;
  localparam int GROUPS_PER_SLICE = 3;
  localparam int GROUPS = SLICES * GROUPS_PER_SLICE;

  // In-flight probes in each slice
  localparam int PROBES = 8;

  // Hash pipeline depth, from in_valid to out_valid
  localparam int HASH_LATENCY = 5;

  // Credit loops
  localparam int INGRESS_CREDITS = 8;
  localparam int EGRESS_CREDITS = 5;
  localparam int LINK_CREDITS = 16;

  // Scan chains
  localparam int SLICE_CHAINS = 22;
  localparam int ENGINE_CORE_CHAINS = 22;
  localparam int ENGINE_NOC_CHAINS = 11;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + ENGINE_CORE_CHAINS + ENGINE_NOC_CHAINS;

  // Opcodes
  localparam logic [2:0] OP_UPDATE = 3'd0;
  localparam logic [2:0] OP_UNION = 3'd1;
  localparam logic [2:0] OP_INTERSECT = 3'd2;
  localparam logic [2:0] OP_DUMP = 3'd3;
  localparam logic [2:0] OP_CONFIG = 3'd4;
  localparam logic [2:0] OP_ABORT = 3'd7;

  // Reply kinds
  localparam logic [1:0] KIND_DUMP = 2'd0;
  localparam logic [1:0] KIND_INTERSECT = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;

  // Config commands
  localparam logic [1:0] CMD_SEED = 2'd0;
  localparam logic [1:0] CMD_ENABLE = 2'd1;
  localparam logic [1:0] CMD_STATUS = 2'd2;
  localparam logic [1:0] CMD_CLEAR = 2'd3;

  // Sketch sizes
  localparam logic [62:0] THETA_MAX = {63{1'b1}};
  localparam int COUNT_WIDTH = 11;
  localparam int REBUILD_COUNT = 960;
  localparam int KEEP_COUNT = 512;

endpackage
