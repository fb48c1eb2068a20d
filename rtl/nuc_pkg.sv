// Shared sizes and record types of the correction engine.
package nuc_pkg;

  // FRAME GEOMETRY
  localparam int LINES = 192;
  localparam int BEATS = 64;
  localparam int MACROS = 16;

  // ACTIVE CONFIGURATION
  typedef struct packed {
    logic        update_en;
    logic        motion_bypass;
    logic [5:0]  update_rate;
    logic [15:0] t_ref;
    logic [15:0] edge_threshold;
    logic [15:0] motion_threshold;
  } config_t;

  // TABLE REQUESTS
  localparam logic [1:0] TABLE_READ = 2'd0;
  localparam logic [1:0] TABLE_WRITE = 2'd1;
  localparam logic [1:0] TABLE_FILL = 2'd2;

  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  line;
    logic [7:0]  column;
    logic [15:0] data;
  } table_request_t;

  // CORE STATUS
  typedef struct packed {
    logic        frame_active;
    logic        err_header;
    logic        err_line;
    logic        err_stray;
    logic        bist_active;
    logic        bist_done;
    logic        bist_fail;
    logic [15:0] bist_fail_bits;
    logic [7:0]  frame_count;
  } status_t;

endpackage
