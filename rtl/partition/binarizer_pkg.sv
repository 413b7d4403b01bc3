package binarizer_pkg;

  // bypass bin string, expanded by binarizer_expand
  typedef enum logic [1:0] {
    DESC_NONE,
    DESC_DIRECT,
    DESC_EXP_GOLOMB,
    DESC_REMAINING
  } desc_kind_t;

  // direct: ones, then a zero when zero is 1, then the low length bits of value
  // exp-golomb: u in value, leading ones are msb(u) + ones (signed), suffix msb(u) bits
  // remaining: absolute level in value, baseLevel in length, cRiceParam in ones
  typedef struct packed {
    desc_kind_t  kind;
    logic [5:0]  ones;
    logic        zero;
    logic [4:0]  length;
    logic [16:0] value;
  } desc_t;

  // one sequencer output: a queue entry's type, its regular bin and its bypass string;
  // a terminate or marker carries queue entry bits [61:37] in desc bits [24:0], with kind DESC_NONE
  typedef struct packed {
    logic [1:0] kind;
    logic [9:0] regular;
    desc_t      desc;
  } item_t;

  typedef struct packed {
    logic [7:0] ctx;
    logic       value;
  } bin_t;

  // truncated-rice run of regular bins
  typedef struct packed {
    logic [3:0] count;
    logic [3:0] ones;
    logic [7:0] ctx;
    logic [1:0] shift;
    logic       fixed;
  } run_t;

  // a level with a coded remainder, its baseLevel and its cRiceParam update flags (level above 3 << c)
  typedef struct packed {
    logic [15:0] level;
    logic [1:0]  base;
    logic [4:0]  above;
  } remaining_t;

  typedef union packed {
    logic [15:0][7:0] sig_ctx;
    struct packed {
      logic [58:0]          unused;
      remaining_t [2:0]     entries;
    } coeff;
    struct packed {
      logic [89:0] unused;
      run_t        first;
      run_t        second;
    } run;
    struct packed {
      logic [102:0] unused;
      logic [24:0]  payload;
    } marker;
  } wide_t;

  typedef enum logic [2:0] {
    WORK_LIST,
    WORK_ITEM,
    WORK_RUN,
    WORK_SUBBLOCK,
    WORK_COEFF,
    WORK_CTU_END
  } work_kind_t;

  // one syntax word as the sequencer walks it
  typedef struct packed {
    work_kind_t  kind;
    logic [4:0]  steps;
    logic [1:0]  count;
    bin_t [2:0]  regular;
    desc_t       desc;
    logic [1:0]  entry_kind;
    wide_t       wide;
    logic [3:0]  sig_start;
    logic [15:0] sig;
    logic        csbf_coded;
    bin_t        csbf;
    logic [1:0]  remaining_count;
    logic        last;
    logic        greater2_valid;
    bin_t        greater2;
    logic        end_of_slice;
    logic        snapshot;
    logic        end_of_subset;
  } work_t;

  localparam logic [1:0] ENTRY_BINS = 2'd0;
  localparam logic [1:0] ENTRY_TERMINATE = 2'd1;
  localparam logic [1:0] ENTRY_MARKER = 2'd2;

endpackage
