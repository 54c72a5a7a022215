// ----------------------------------------------------------------------------------------------
// tad_pkg.sv: Turin-TAD constants and interface types
// ----------------------------------------------------------------------------------------------

package tad_pkg;

  // ---------------------------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------------------------

  parameter int unsigned NumReaders     = 4;
  parameter int unsigned NumActuators   = 2;
  parameter int unsigned SamplesPerBeat = 4;
  parameter int unsigned SampleW        = 10;
  parameter int unsigned BeatW          = SamplesPerBeat * SampleW;   // 40
  parameter int unsigned LlrW           = 6;
  parameter int unsigned LlrBeatW       = SamplesPerBeat * LlrW;      // 24
  parameter int unsigned LlrOutW        = SamplesPerBeat * (LlrW + 1); // 28
  parameter int unsigned PosW           = 14;

  // Baseline restoration filter
  parameter int unsigned NumFirTaps     = 8;
  parameter int unsigned MaxFirTaps     = 8;
  parameter int unsigned CoefW          = 10;
  parameter int unsigned CoefFracBits   = 8;

  // Detector windows and thresholds
  parameter int unsigned WinSumW        = 16;
  parameter int unsigned SevW           = 3;

  // Delay line and LLR buffer
  parameter int unsigned DelayW         = 8;
  parameter int unsigned DelayMin       = 4;
  parameter int unsigned HoldW          = 9;
  parameter int unsigned HoldMin        = 4;
  parameter int unsigned LatW           = 10;
  parameter int unsigned QueuePerReader = 4;

  // Event log
  parameter int unsigned LogEntries     = 32;

  // Scan chains
  parameter int unsigned PartChains     = 4;
  parameter int unsigned TopCoreChains  = 4;
  parameter int unsigned TopRingChains  = 1;
  parameter int unsigned NumChains      = NumReaders * PartChains + TopCoreChains + TopRingChains;

  // ---------------------------------------------------------------------------------------------
  // Fixed latencies, in core clock cycles
  // ---------------------------------------------------------------------------------------------

  // smp_i of a partition to its rsmp_o is DelayValue + PartLat
  parameter int unsigned PartLat        = 7;
  // smp_i of a partition to the TA flags on its evt_o
  parameter int unsigned TaEvtLat       = 5;
  // smp_i of a partition to the DO flags on its evt_o
  parameter int unsigned DoEvtLat       = 9;
  // smp_i of the top to smp_i of a partition (sample staging register)
  parameter int unsigned TopSmpLat      = 1;
  // llr_in_i to llr_out_o is HoldValue + LlrLat
  parameter int unsigned LlrLat         = 5;
  // slack term of the programming rule H + L >= max(T, P) + G + DetLag
  parameter int unsigned DetLag         = 8;

  // ---------------------------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------------------------

  parameter int unsigned RingByteW      = 8;
  parameter int unsigned RingFrameBytes = 8;
  parameter int unsigned RingNodeLat    = 10;
  parameter logic [5:0]  RingNodeId     = 6'h01;
  parameter logic [31:0] TadIdValue     = 32'h5441_4401;

  typedef enum logic [1:0] {
    RingOpNone  = 2'b00,
    RingOpRead  = 2'b01,
    RingOpWrite = 2'b10,
    RingOpRsvd  = 2'b11
  } ring_op_e;

  typedef enum logic [7:0] {
    RingStatNone  = 8'h00,
    RingStatOk    = 8'h01,
    RingStatError = 8'h02,
    RingStatBusy  = 8'h04
  } ring_status_e;

  // ---------------------------------------------------------------------------------------------
  // Partition interface
  // ---------------------------------------------------------------------------------------------

  typedef enum logic {
    EvtTa = 1'b0,
    EvtDo = 1'b1
  } evt_type_e;

  // Event flags from a partition, one cycle's view of both detectors
  typedef struct packed {
    logic            ta;
    logic [SevW-1:0] ta_sev;
    logic            dro;
    logic [SevW-1:0] do_sev;
  } evt_t;

  parameter int unsigned EvtW = $bits(evt_t);

  // One retired interval in the event log
  typedef struct packed {
    logic [1:0]      reader;
    logic            evt_type;
    logic            erase;
    logic [SevW-1:0] sev;
    logic [PosW-1:0] start;
    logic [PosW-1:0] length;
  } log_entry_t;

  // Static configuration of one partition, from the top's core-domain registers
  typedef struct packed {
    logic [NumFirTaps-1:0][CoefW-1:0] coef_a;
    logic [NumFirTaps-1:0][CoefW-1:0] coef_b;
    logic [7:0]                       fr_len;
    logic                             ta_en;
    logic [1:0]                       ta_win;
    logic [3:0]                       ta_sev_shift;
    logic [WinSumW-1:0]               ta_on;
    logic [WinSumW-1:0]               ta_off;
    logic                             do_en;
    logic [1:0]                       do_win;
    logic [3:0]                       do_sev_shift;
    logic [WinSumW-1:0]               do_on;
    logic [WinSumW-1:0]               do_off;
    logic [DelayW-1:0]                delay;
  } part_cfg_t;

  parameter int unsigned PartCfgW = $bits(part_cfg_t);

endpackage
