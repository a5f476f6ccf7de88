package pdi_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int SLICES = 4;
  localparam int PORTS = 4;

  // queue depths, which are also the credits at reset
  localparam int REQ_DEPTH = 4;
  localparam int CMD_DEPTH = 4;
  localparam int RDR_DEPTH = 12;

  // vertex block buffers of a slice, and the width of a buffer number
  localparam int BUFFERS = 6;
  localparam int BUFFER_W = $clog2(BUFFERS);

  // a slice's lanes finish one primitive in this many cycles
  localparam int GRANT_GAP = (LANES >= 3) ? 3 : ((9 + LANES - 1) / LANES);

  // scan chains
  localparam int SLICE_CHAINS = 2;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + 2;

  // hit record
  typedef struct packed {
    logic [15:0] ray_tag;
    logic [7:0]  mesh_id;
    logic [3:0]  prim_index;
    logic [35:0] block_addr;
  } hit_t;

  // redirect record, index slice to bend
  typedef struct packed {
    logic        err_index;
    logic        err_prim;
    logic [3:0]  idx2;
    logic [3:0]  idx1;
    logic [3:0]  idx0;
    logic [35:0] vaddr;
    logic [7:0]  mesh_id;
    logic [1:0]  port;
    logic [15:0] ray_tag;
  } rdr_t;

  localparam int RDR_W = $bits(rdr_t);

  // redirect command, bend to vertex slice, with its descriptor fields
  typedef struct packed {
    logic [4:0]  width;
    logic [31:0] scale_z;
    logic [31:0] scale_y;
    logic [31:0] scale_x;
    logic [31:0] anchor_z;
    logic [31:0] anchor_y;
    logic [31:0] anchor_x;
    logic        err_index;
    logic        err_prim;
    logic [3:0]  idx2;
    logic [3:0]  idx1;
    logic [3:0]  idx0;
    logic [35:0] vaddr;
    logic [1:0]  port;
    logic [15:0] ray_tag;
  } cmd_rdr_t;

  localparam int CMD_W = $bits(cmd_rdr_t);

  // fill beat on the command bus
  typedef struct packed {
    logic [CMD_W-258:0] unused;
    logic               beat;
    logic [255:0]       data;
  } cmd_fill_t;

  // vertex beat
  typedef struct packed {
    logic [15:0] ray_tag;
    logic [31:0] nz;
    logic [31:0] ny;
    logic [31:0] nx;
    logic [31:0] pz;
    logic [31:0] py;
    logic [31:0] px;
  } beat_t;

  localparam int BEAT_W = $bits(beat_t);

  // A decoded normal has at most 12 significant bits and the error value is
  // 0x7FC00000, so the low 12 fraction bits of every normal are zero.
  localparam logic [31:0] NORMAL_LIVE = 32'hFFFF_F000;
  localparam beat_t BEAT_LIVE = '{
    ray_tag: 16'hFFFF,
    nz: NORMAL_LIVE,
    ny: NORMAL_LIVE,
    nx: NORMAL_LIVE,
    pz: 32'hFFFF_FFFF,
    py: 32'hFFFF_FFFF,
    px: 32'hFFFF_FFFF
  };

  // return error classes
  localparam int ERR_PRIM = 0;
  localparam int ERR_VERTEX = 1;
  localparam int ERR_WIDTH = 2;

  localparam logic [31:0] QNAN = 32'h7FC0_0000;

endpackage
