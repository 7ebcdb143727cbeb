// UPWIND-XCT package
package xct_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int GROUPS = (LANES > 4) ? 5 : 4;
  localparam int RUNGS = 4;
  localparam int SLOT_CYCLES = 32;

  // window geometry
  localparam int WINDOW_BANKS = 16;
  localparam int WINDOW_ADDR_BITS = 8;
  localparam int NBR_BANKS = 8;
  localparam int STAGE_RECORDS = 32;

  // field widths
  localparam int MVX_BITS = 14;
  localparam int MVY_BITS = 13;
  localparam int REF_BITS = 4;
  localparam int COST_BITS = 18;
  localparam int MB_COL_BITS = 7;
  localparam int MB_ROW_BITS = 7;
  localparam int CTU_COL_BITS = 6;
  localparam int CTU_ROW_BITS = 6;

  // one list of a source record or a neighbor entry
  typedef struct packed {
    logic                 used;
    logic [REF_BITS-1:0]  ref_index;
    logic [MVX_BITS-1:0]  mvx;
    logic [MVY_BITS-1:0]  mvy;
  } list_motion_t;

  // 64-bit record: list 1 in [63:32], list 0 in [31:0]
  typedef struct packed {
    list_motion_t list1;
    list_motion_t list0;
  } motion_record_t;

  // one reference entry of a rung table
  typedef struct packed {
    logic [3:0] target_ref;
    logic [7:0] poc_factor;
  } ref_entry_t;

  // one rung of a table set
  typedef struct packed {
    logic                   enable;
    logic [MB_COL_BITS-1:0] mb_cols;
    logic [MB_ROW_BITS-1:0] mb_rows;
    logic [6:0]             ratio_x;
    logic [6:0]             ratio_y;
    logic [8:0]             scale_x;
    logic [8:0]             scale_y;
    logic [7:0]             lambda;
    logic [11:0]            mvy_limit;
    ref_entry_t [15:0]      refs0;
    ref_entry_t [15:0]      refs1;
  } rung_table_t;

  // a table set: source size and four rungs
  typedef struct packed {
    logic [11:0]              source_width;
    logic [11:0]              source_height;
    rung_table_t [RUNGS-1:0]  rungs;
  } table_set_t;

  // macroblock descriptor that travels with a lane stage
  typedef struct packed {
    logic                    valid;
    logic                    parity;
    logic [1:0]              rung;
    logic [MB_COL_BITS-1:0]  mb_x;
    logic [MB_ROW_BITS-1:0]  mb_y;
  } mb_desc_t;

endpackage
