package tsdf_pkg;

  // fusion lanes of the block and of the testbench
  localparam int LANES = 4;

  // brick pool and hash table
  localparam int INDEX_BITS = 12;
  localparam logic [INDEX_BITS-1:0] INDEX_EMPTY = 12'hFFF;
  localparam int COORD_BITS = 9;
  localparam int BUCKET_BITS = 11;
  localparam int SLOTS_PER_LANE = 4;

  // brick and window sizes
  localparam int VOXELS = 512;
  localparam int WORDS = 256;
  localparam int BEATS = 128;
  localparam int WINDOW_BEATS = 256;

  // per-frame constants held by every lane
  typedef struct packed {
    logic [2:0][31:0] step_z;
    logic [2:0][31:0] step_u;
    logic [2:0][31:0] step_v;
    logic [31:0]      znear;
    logic [14:0]      mu;
    logic [18:0]      inv;
    logic [15:0]      band;
  } frame_t;

  // a brick handed to a lane, with its origin in camera space
  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic                  is_new;
    logic [31:0]           origin_z;
    logic [31:0]           origin_u;
    logic [31:0]           origin_v;
  } brick_t;

  // status snapshot sent to the APB side
  typedef struct packed {
    logic        configured;
    logic        clear_done;
    logic        pass_running;
    logic [15:0] drop_count;
    logic [11:0] alloc_count;
    logic [15:0] pass_count;
  } status_t;

  localparam int PROJECT_LATENCY = 5;
  localparam int UPDATE_LATENCY = 7;

endpackage
