// Zastrugi-DBA shared types
package zdba_pkg;

  localparam int LLID_W = 11;
  localparam int MAX_LEN_TQ = 448;
  localparam int QUEUE_DEPTH = 8;

  // channel modes of an LLID entry
  localparam logic [2:0] MODE_10G_CH0 = 3'd0;
  localparam logic [2:0] MODE_25G_CH0 = 3'd1;
  localparam logic [2:0] MODE_50G_CH0 = 3'd2;
  localparam logic [2:0] MODE_50G_CH1 = 3'd3;
  localparam logic [2:0] MODE_50G_EITHER = 3'd4;
  localparam logic [2:0] MODE_50G_BONDED = 3'd5;

  // report word, as on rpt_data
  typedef struct packed {
    logic [31:0] timestamp;
    logic [19:0] queue3;
    logic [19:0] queue2;
    logic [19:0] queue1;
    logic [19:0] queue0;
    logic [4:0] reserved;
    logic [10:0] llid;
  } report_t;

  // LLID entry, as stored in one 256x128 SRAM word
  typedef struct packed {
    logic [23:0] last_time;
    logic [19:0] assured_credit;
    logic [19:0] peak_credit;
    logic [3:0] reserved_hi;
    logic [11:0] sync_time;
    logic [7:0] laser_off;
    logic [7:0] laser_on;
    logic [15:0] rtt;
    logic [6:0] reserved_lo;
    logic [4:0] profile;
    logic [2:0] mode;
    logic enable;
  } llid_entry_t;

  // SLA profile fields
  typedef struct packed {
    logic [7:0] guard;
    logic [19:0] max_grant;
    logic [15:0] peak_rate;
    logic [15:0] assured_rate;
  } profile_t;

  // fields carried from the intake to the grant word
  typedef struct packed {
    logic [31:0] timestamp;
    logic [11:0] codewords;
    logic [19:0] bytes;
    logic [1:0] rate;
    logic assured;
  } payload_t;

  // search request, from the request queue to the timeline
  typedef struct packed {
    logic [10:0] llid;
    logic [8:0] length;
    logic [2:0] mode;
    logic [15:0] rtt;
    payload_t payload;
  } search_req_t;

  // search result, from the timeline to the grant output and the intake
  typedef struct packed {
    logic found;
    logic [1:0] channels;
    logic [31:0] arrival;
    search_req_t request;
  } search_res_t;

  // grant word, as on gnt_data
  typedef struct packed {
    logic [31:0] timestamp;
    logic [11:0] codewords;
    logic [19:0] bytes;
    logic [15:0] length;
    logic [31:0] start;
    logic [1:0] rate;
    logic assured;
    logic [1:0] channels;
    logic [10:0] llid;
  } grant_t;

endpackage
