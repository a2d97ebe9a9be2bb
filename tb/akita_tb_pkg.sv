// Akita-IQ testbench package

package akita_tb_pkg;

  // sizes
  localparam int TAGS = 256;
  localparam int FAST_ENTRIES = 8;
  localparam int TILES = 8;
  localparam int TILE_ENTRIES = 25;
  localparam int TILE_TOTAL = TILES * TILE_ENTRIES;
  localparam int ENTRIES_TOTAL = FAST_ENTRIES + TILE_TOTAL;

  // Keep the ages in flight within 250, a margin below the 256 of the reorder buffer
  localparam int AGE_SPAN = 250;

  // A group is steered by A + 3, so at most four groups wait unsteered and k is at most five
  localparam int CREDIT_K_MAX = 5;

  // least micro-ops held at a stall, with at most three tiles keeping k free entries and fewer than k free in the
  // other five together
  localparam int STALL_FLOOR = TILE_TOTAL - 3 * TILE_ENTRIES - (CREDIT_K_MAX - 1);

  // least micro-ops held at the first stall of a level fill, with fewer than 4k free entries in all
  localparam int LEVEL_STALL_FLOOR = TILE_TOTAL + 1 - 4 * CREDIT_K_MAX;

  // port classes
  localparam int ALU = 0;
  localparam int BRANCH = 1;
  localparam int MULDIV = 2;
  localparam int MEM = 3;

  // predicted queue of a micro-op
  localparam int QUEUE_UNKNOWN = 0;
  localparam int QUEUE_FAST = 1;
  localparam int QUEUE_SLOW = 2;

  // steering seen from the pins in A + 2
  localparam int STEER_UNKNOWN = 0;
  localparam int STEER_TILE = 1;
  localparam int STEER_OPEN = 2;

  // configuration registers
  localparam int CFG_THROTTLE = 0;
  localparam int CFG_ENABLES = 1;
  localparam int CFG_THRESHOLD = 2;
  localparam int CFG_NONE = 3;

  // tag states
  localparam int TAG_FREE = 0;
  localparam int TAG_PENDING = 1;
  localparam int TAG_READY = 2;

  typedef struct {
    int uid;
    int group;
    int slot;
    int cls;
    int age;
    bit src1_valid;
    int src1_tag;
    bit src1_long;
    int src1_uid;
    bit src2_valid;
    int src2_tag;
    bit src2_long;
    int src2_uid;
    bit dst_valid;
    int dst_tag;
    bit [63:0] payload;
    int accepted;
    int issued;
    int port;
    int wake;
    int flushed;
    int killed;
    bit withdrawn;
    bit released;
    int queue;
    bit exact;
    int extra;
    bit hold_return;
    bit starved;
    int steer;
    bit tile_counted;
  } uop_t;

  typedef struct {
    bit valid;
    int tag;
    int uid;
  } source_t;

  // Age a is older than age b
  function automatic bit age_older(int a, int b);
    if (((a >> 8) & 1) == ((b >> 8) & 1)) return (a & 255) < (b & 255);
    return (a & 255) > (b & 255);
  endfunction

  // Age is removed by a flush of flush_age
  function automatic bit age_flushed(int age, int flush_age);
    return !age_older(age, flush_age);
  endfunction

  function automatic int age_add(int age, int n);
    return (age + n) & 511;
  endfunction

  function automatic int age_distance(int from_age, int to_age);
    return (to_age - from_age) & 511;
  endfunction

  // Build the payload that identifies a micro-op
  function automatic bit [63:0] payload_of(int uid);
    bit [31:0] id;
    bit [31:0] check;
    id = uid;
    check = ~(id * 32'h9E37_79B1) ^ 32'h5A5A_C3C3;
    return {check, id};
  endfunction

  function automatic int popcount8(int value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += (value >> i) & 1;
    return count;
  endfunction

  function automatic string class_name(int cls);
    case (cls)
      ALU: return "ALU";
      BRANCH: return "BRANCH";
      MULDIV: return "MULDIV";
      default: return "MEM";
    endcase
  endfunction

  function automatic bit port_allowed(int cls, int port);
    case (cls)
      ALU: return 1;
      BRANCH: return port <= 1;
      MULDIV: return port == 2;
      default: return port >= 4;
    endcase
  endfunction

  // Check a configuration write against its legal range
  function automatic bit config_legal(int register_index, int value);
    case (register_index)
      CFG_THROTTLE: return value >= 1 && value <= 6;
      CFG_ENABLES: return value < 64 && ((value >> 2) & 1) == 1 && (value & 3) != 0 && (value & 48) != 0;
      CFG_THRESHOLD: return value <= 8;
      default: return 0;
    endcase
  endfunction

  `include "iq_random.svh"
  `include "iq_group.svh"
  `include "iq_scoreboard.svh"
  `include "iq_load_unit.svh"
  `include "iq_rename.svh"

endpackage
