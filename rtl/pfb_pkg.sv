package pfb_pkg;

  // queue index, also the tlp_room bit order
  localparam int NUM_QUEUES = 6;
  localparam int Q_P0 = 0;
  localparam int Q_NP0 = 1;
  localparam int Q_CPL0 = 2;
  localparam int Q_P1 = 3;
  localparam int Q_NP1 = 4;
  localparam int Q_CPL1 = 5;

  localparam int BEAT_DW = 16;
  localparam int FLIT_BEATS = 4;
  localparam int FLIT_TLP_DW = 59;

  // queue depths in beats
  localparam int PC_BEATS = 128;
  localparam int NP_BEATS = 64;
  localparam int PC_MAX_TLP_BEATS = 9;
  localparam int NP_MAX_TLP_BEATS = 9;
  localparam int CPL_MAX_TLP_BEATS = 65;

  typedef enum logic [1:0] {
    CLASS_P = 2'd0,
    CLASS_NP = 2'd1,
    CLASS_CPL = 2'd2
  } tlp_class_e;

  // one descriptor FIFO entry, built at ingress
  typedef struct packed {
    logic [6:0] addr;           // first beat of the TLP in its queue
    logic [6:0] beats;          // beats written for the TLP, 1 to 65
    logic [3:0] hdr_dw;         // header length in DW, 3 to 8
    logic [10:0] len_dw;        // payload DW, 0 to 1024
    logic ro;
    logic ido;
    logic [15:0] src_id;        // requester ID of a request, completer ID of a completion
    logic [4:0] p_wait;         // older P of the VC still to be granted (NP and CPL)
    logic [8:0] need_first;     // data credits of the whole TLP, or of the first piece
    logic [5:0] need_mid;       // data credits of a middle piece
    logic [5:0] need_last;      // data credits of the last piece
    logic [6:0] pieces;         // 1 when not split
    logic [8:0] first_dw;       // payload DW of the first piece (split completions)
    logic [8:0] piece_dw;       // payload DW of a middle piece (MPS / 4)
    logic merge;                // merges into the descriptor ahead of it
    logic [5:0] merge_incr;     // extra data credits when merged
    logic [7:0] seq;            // per-VC enqueue sequence, for oldest-first
  } desc_t;

  // grant from the scheduler to the read engine, registered
  typedef struct packed {
    logic valid;
    logic [2:0] queue;
    logic [6:0] piece;          // piece index of a split completion, 0 otherwise
    logic first_piece;          // stream starts at DW 0 of the TLP (header included)
    logic last_piece;           // descriptor retires with this grant
    logic merged;               // the next descriptor is merged and retires too
    logic [10:0] start_dw;      // first DW of the TLP to send (0, or the payload offset of a later piece)
    logic [10:0] count_dw;      // DWs of this TLP to send from start_dw
    logic [6:0] addr;           // first beat of the granted TLP
    logic [6:0] beats;          // beats of the granted TLP
    logic [3:0] hdr_dw;         // header length of the granted TLP
    logic [6:0] merge_addr;     // merged second completion: first beat
    logic [6:0] merge_beats;
    logic [3:0] merge_hdr_dw;
    logic [10:0] merge_len_dw;  // merged second completion: payload DW
  } grant_t;

  // where the packer's DW rotate takes the lanes of a merged pair's chunk from: the beat in the shape register,
  // the beat before it, or the upper half of the beat before that
  localparam logic [1:0] SOURCE_BEAT = 2'd0;
  localparam logic [1:0] SOURCE_BEFORE = 2'd1;
  localparam logic [1:0] SOURCE_EARLIER = 2'd2;

  // read stream beat from the select register to completion shaping
  typedef struct packed {
    logic valid;
    logic emit;                 // a chunk leaves the shape register for the packer in this beat's cycle
    logic [1:0] high_source;    // lanes from first_dw up, before the rotate
    logic low_source;           // lanes below first_dw: the beat (0) or the beat before (1)
    logic splice;               // lanes from split_lane up come from the beat itself, after the rotate
    logic pair_overlay;         // the beat before, a merged pair's C1, fills the lanes below split_lane
    logic [511:0] data;
    logic [3:0] first_dw;       // first valid DW in this beat
    logic [3:0] last_dw;        // last valid DW in this beat
    logic sop;                  // first beat of a grant
    logic eop;                  // last beat of a grant
    logic merge_start;          // first beat of the merged second completion (its header already skipped by first_dw)
    logic copy;                 // header beat of a later piece, filled by completion shaping
    logic overlay;              // first payload beat of a later piece, its lanes below split_lane take the header
    logic capture;              // first beat of a split completion, set for a dropped beat too
    logic [3:0] split_lane;     // lane of a later piece's first payload DW (grant.start_dw[3:0])
    logic [2:0] queue;
    logic first_piece;
    logic last_piece;
    logic merged;
    logic [6:0] piece;
    logic [10:0] count_dw;      // DWs of the grant after shaping input (header included for a first piece)
    logic [3:0] hdr_dw;         // header length of the granted TLP (grant.hdr_dw)
    logic [10:0] merge_len_dw;  // merged second completion: payload DW (grant.merge_len_dw)
  } stream_t;

endpackage
