// =============================================================================
// ucm_tb_pkg.sv: register map, bench modes and functions of the testbench
// =============================================================================

package ucm_tb_pkg;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_STATUS  = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_DRAIN   = 12'h00C;
  localparam logic [11:0] REG_READ_LO = 12'h010;
  localparam logic [11:0] REG_READ_HI = 12'h014;
  localparam logic [11:0] REG_STAGE0  = 12'h020;
  localparam logic [11:0] REG_UNUSED  = 12'h040;

  localparam logic [23:0] ID_SIGNATURE = 24'h55434D;

  // Responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Command targets
  localparam int TARGET_NODE     = 0;
  localparam int TARGET_START    = 1;
  localparam int TARGET_RESULT   = 2;
  localparam int TARGET_RESERVED = 3;

  // ===========================================================================
  // Case files
  // ===========================================================================

  localparam int MAX_WRITES   = 4096;
  localparam int MAX_BEATS    = 16384;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_STEPS    = 254;

  // ===========================================================================
  // Bench modes
  // ===========================================================================

  // Request stream
  localparam int TRAFFIC_FULL   = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_LONE   = 2;

  // Result stream
  localparam int RESULT_ALWAYS = 0;
  localparam int RESULT_STALL  = 1;
  localparam int RESULT_RANDOM = 2;
  localparam int RESULT_STRESS = 3;

  // Expected results of a request, by trie image
  localparam int EXPECT_CASE         = 0;
  localparam int EXPECT_OLD_OR_NEW   = 1;
  localparam int EXPECT_NEW          = 2;
  localparam int EXPECT_NEW_OR_REUSE = 3;
  localparam int EXPECT_REUSE        = 4;

  // Reset kinds and their triggers
  localparam int RESET_CORE = 1;
  localparam int RESET_LITE = 2;
  localparam int RESET_BOTH = 3;

  localparam int TRIGGER_CYCLE   = 0;
  localparam int TRIGGER_COMMAND = 1;
  localparam int TRIGGER_READ    = 2;

  // ===========================================================================
  // Functions
  // ===========================================================================

  function automatic logic [31:0] command_word(int target, int bank, int row, int slot, bit read);
    logic [31:0] word;
    word        = '0;
    word[7:0]   = row[7:0];
    word[10:8]  = bank[2:0];
    word[12:11] = slot[1:0];
    word[14:13] = target[1:0];
    word[16]    = read;
    return word;
  endfunction

  // xorshift64* generator, so that every run repeats from its seed
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    logic [63:0] product;
    state   = state ^ (state >> 12);
    state   = state ^ (state << 25);
    state   = state ^ (state >> 27);
    product = state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "the core reset";
      RESET_LITE: return "the AXI4-Lite reset";
      default:    return "both resets";
    endcase
  endfunction

  function automatic string target_name(int target);
    case (target)
      TARGET_NODE:  return "node-bank";
      TARGET_START: return "start-node table";
      default:      return "result table";
    endcase
  endfunction

  function automatic string describe_result(logic [63:0] beat);
    return $sformatf("flow %04h match %0d continue %0d truncated %0d reserved %0d category %03h action %0h depth %0d pointer %05h",
                     beat[15:0], beat[16], beat[17], beat[18], beat[19], beat[31:20], beat[35:32], beat[43:36],
                     beat[63:44]);
  endfunction

endpackage
