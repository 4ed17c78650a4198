// APB slave, register file and the APB side of both core handshakes.
module cdr_apb_regs
  import cdr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // APB
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            paddr,                    // bits 1:0 ignored
  input  logic [31:0]            pwdata,                   // bits above the lane count ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  // CONFIGURATION TRANSFER
  output logic                   config_request,
  input  logic                   config_acknowledge,       // from clk_core
  output logic [TOTAL_LANES-1:0] config_lane_enable,
  output logic [TOTAL_LANES-1:0] config_fault_parity,
  output logic [TOTAL_LANES-1:0] config_fault_integral,
  output logic                   config_realign,
  output logic                   config_clear_counters,

  // CORE REGISTER READ
  output logic                   read_request,
  input  logic                   read_acknowledge,         // from clk_core
  output logic [8:0]             read_word,
  input  logic [31:0]            read_data,                // held by the core while acknowledged

  // CORE STATUS
  input  logic                   core_alive,               // from clk_core
  input  logic                   core_wants_config         // from clk_core
);

  localparam logic [31:0] ID_VALUE = 32'h43445201;

  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_LANE_ENABLE    = 10'h001;
  localparam logic [9:0] WORD_FAULT_PARITY   = 10'h002;
  localparam logic [9:0] WORD_FAULT_INTEGRAL = 10'h003;
  localparam logic [9:0] WORD_CONTROL        = 10'h004;
  localparam logic [9:0] WORD_CONFIG_STATUS  = 10'h005;
  localparam logic [9:0] WORD_LOCK           = 10'h008;
  localparam logic [9:0] WORD_ALIGN          = 10'h009;

  // SYNCHRONIZED CORE LEVELS
  logic config_acknowledge_sync;
  logic read_acknowledge_sync;
  logic core_alive_sync;
  logic core_wants_config_sync;
  logic core_ready;
  logic config_busy;

  sync_2ff #(.WIDTH(4)) u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({config_acknowledge, read_acknowledge, core_alive, core_wants_config}),
    .q     ({config_acknowledge_sync, read_acknowledge_sync, core_alive_sync, core_wants_config_sync})
  );

  // The synchronizer is cleared with the APB side and shows the core's levels
  // two cycles after the release. Until then every transfer that depends on
  // them waits, so a reset of the APB side alone never reports the core as
  // absent.
  logic [1:0] sync_filled;
  logic       core_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_filled <= '0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  assign core_known  = sync_filled[1];
  assign core_ready  = core_alive_sync && !core_wants_config_sync;
  assign config_busy = config_request || config_acknowledge_sync;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       is_local;
  logic       is_config;
  logic       is_counter;
  logic       is_core;
  logic       is_mapped;

  assign word       = paddr[11:2];
  assign is_local   = word <= WORD_CONFIG_STATUS;
  assign is_config  = word >= WORD_LANE_ENABLE && word <= WORD_CONTROL;
  assign is_counter = word[9:8] == 2'b01 && word[7:3] < 5'(TOTAL_LANES) && word[2:0] <= 3'd5;
  assign is_core    = word == WORD_LOCK || word == WORD_ALIGN || is_counter;
  assign is_mapped  = is_local || is_core;

  // TRANSFER PHASES
  // A transfer is evaluated in its setup cycle and in every access cycle
  // until pready is set. pready, pslverr and prdata all come from flops.
  logic setup_phase;
  logic evaluate;
  logic complete;
  logic core_read;
  logic config_write;
  logic write_done;
  logic status_read;
  logic default_transfer;
  logic send_defaults;
  logic bank_enable;
  logic bank_clock;

  assign setup_phase  = psel && !penable;
  assign evaluate     = setup_phase || (psel && penable && !pready);
  assign complete     = psel && penable && pready;
  assign core_read    = !pwrite && is_core;
  assign config_write = pwrite && is_config;
  assign write_done   = complete && config_write;
  assign status_read  = !pwrite && word == WORD_CONFIG_STATUS;

  // A configuration write that is under way carries the whole
  // configuration, so the default transfer waits behind it.
  assign default_transfer = core_alive_sync && (core_wants_config_sync || send_defaults) && !config_busy && !(psel && config_write);

  // RESPONSE
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    case (word)
      WORD_ID:            local_data = ID_VALUE;
      WORD_LANE_ENABLE:   local_data = 32'(config_lane_enable);
      WORD_FAULT_PARITY:  local_data = 32'(config_fault_parity);
      WORD_CONFIG_STATUS: local_data = {30'd0, config_busy, !core_ready};
      default:            local_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (!evaluate) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (is_mapped && !core_known && (core_read || config_write || status_read)) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (!is_mapped || (core_read && !core_ready)) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
      prdata  <= '0;
    end else if (core_read) begin
      pready <= read_request && read_acknowledge_sync;
      if (read_request && read_acknowledge_sync) begin
        prdata <= read_data;
      end
    end else if (config_write) begin
      pready <= !core_alive_sync || !config_busy;
    end else begin
      pready <= 1'b1;
      prdata <= pwrite ? '0 : local_data;
    end
  end

  // CORE READ HANDSHAKE
  // The request drops as soon as the acknowledge is seen, and a new one waits
  // until the acknowledge of the previous read has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_word    <= '0;
    end else begin
      read_request <= evaluate && core_read && core_ready && !read_acknowledge_sync;
      if (evaluate && core_read && !read_request) begin
        read_word <= word[8:0];
      end
    end
  end

  // CONFIGURATION HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_request <= 1'b0;
      send_defaults  <= 1'b1;
    end else if (!core_alive_sync) begin
      config_request <= 1'b0;
    end else if (config_request) begin
      config_request <= !config_acknowledge_sync;
    end else if ((write_done && !config_busy) || default_transfer) begin
      config_request <= 1'b1;
      send_defaults  <= 1'b0;
    end
  end

  // REGISTER BANK
  assign bank_enable = write_done || default_transfer;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  // Strobes are loaded with every transfer and cleared by a transfer that
  // does not carry them, so a strobe reaches the core once at most.
  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_lane_enable    <= '1;
      config_fault_parity   <= '0;
      config_fault_integral <= '0;
      config_realign        <= 1'b0;
      config_clear_counters <= 1'b0;
    end else if (write_done) begin
      if (word == WORD_LANE_ENABLE) begin
        config_lane_enable <= pwdata[TOTAL_LANES-1:0];
      end
      if (word == WORD_FAULT_PARITY) begin
        config_fault_parity <= pwdata[TOTAL_LANES-1:0];
      end
      config_fault_integral <= word == WORD_FAULT_INTEGRAL ? pwdata[TOTAL_LANES-1:0] : '0;
      config_realign        <= word == WORD_CONTROL && pwdata[0];
      config_clear_counters <= word == WORD_CONTROL && pwdata[1];
    end else begin
      config_fault_integral <= '0;
      config_realign        <= 1'b0;
      config_clear_counters <= 1'b0;
    end
  end

endmodule
