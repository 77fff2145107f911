// APB register file and both sides of its crossings to clk_core
//
// Local registers answer with no wait state. Commit, STATUS clear and factor accesses load a set of holding flops
// and go to the core by a four-phase request and acknowledge, and the APB access waits for the acknowledge. The
// core sends its status back by a two-phase handshake into a pclk copy. CORE_UP comes from a core flag through a
// synchronizer that the core reset clears on pclk, and while it reads 0 every access that needs the core fails.
module rgs_regs
  import rgs_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        coef_rst_n,
  input  logic        core_pclk_rst_n,
  input  logic        scan_en,

  output settings_t   cfg_settings,
  output logic        cfg_load,
  output logic        cfg_valid,

  output logic        factor_request,
  output logic        factor_write,
  output logic [7:0]  factor_address,
  output logic [31:0] factor_write_data,
  output logic [1:0]  factor_write_mask,
  input  logic        factor_ack,
  input  logic [31:0] factor_read_data,

  input  logic        frame_error_set,
  input  logic        nodata_set
);

  localparam logic [31:0] ID_VALUE = 32'h5247_5301;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_COMMIT = 10'h002;
  localparam logic [9:0] WORD_SHOTS = 10'h004;
  localparam logic [9:0] WORD_MIN_COUNT = 10'h005;
  localparam logic [9:0] WORD_GAIN_LIMIT = 10'h006;
  localparam logic [9:0] WORD_GAIN_STEP = 10'h007;
  localparam logic [9:0] WORD_FILTER = 10'h008;
  localparam logic [9:0] WORD_THRESHOLD = 10'h009;
  localparam logic [9:0] WORD_SEPARATION = 10'h00A;

  localparam logic [1:0] COMMAND_COMMIT = 2'd0;
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;
  localparam logic [1:0] COMMAND_FACTOR_READ = 2'd2;
  localparam logic [1:0] COMMAND_FACTOR_WRITE = 2'd3;

  // Address decode
  logic [9:0] word;
  logic       hit_id;
  logic       hit_status;
  logic       hit_commit;
  logic       hit_shots;
  logic       hit_min_count;
  logic       hit_gain_limit;
  logic       hit_gain_step;
  logic       hit_filter;
  logic       hit_threshold;
  logic       hit_separation;
  logic       hit_factor;
  logic       mapped;
  logic       crossing;
  logic       accepted;
  logic       access_start;

  assign word = apb_paddr[11:2];
  assign hit_id = word == WORD_ID;
  assign hit_status = word == WORD_STATUS;
  assign hit_commit = word == WORD_COMMIT;
  assign hit_shots = word == WORD_SHOTS;
  assign hit_min_count = word == WORD_MIN_COUNT;
  assign hit_gain_limit = word == WORD_GAIN_LIMIT;
  assign hit_gain_step = word == WORD_GAIN_STEP;
  assign hit_filter = word == WORD_FILTER;
  assign hit_threshold = word == WORD_THRESHOLD;
  assign hit_separation = word == WORD_SEPARATION;
  assign hit_factor = apb_paddr[11:10] == 2'b01;
  assign mapped = hit_id || hit_status || hit_commit || hit_shots || hit_min_count || hit_gain_limit || hit_gain_step
                  || hit_filter || hit_threshold || hit_separation || hit_factor;
  assign crossing = hit_factor || (apb_pwrite && (hit_status || hit_commit));

  // A transfer is taken in its setup phase, or in its access phase when it was offered during a presetn release
  assign access_start = apb_psel && !accepted;

  // Settings registers
  settings_t   settings;
  logic        local_write;
  logic [31:0] write_mask;

  assign local_write = apb_psel && apb_penable && apb_pready && apb_pwrite && !crossing;
  assign write_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  function automatic logic [31:0] strobed(input logic [31:0] old_value);
    return (old_value & ~write_mask) | (apb_pwdata & write_mask);
  endfunction

  always_ff @(posedge pclk or negedge apb_rst_n)
    if (!apb_rst_n) begin
      settings.shots <= 16'h03E8;
      settings.min_count <= 20'h00040;
      settings.gain_min <= 16'h0400;
      settings.gain_max <= 16'h4000;
      settings.step_down <= 16'h0800;
      settings.step_up <= 16'h2000;
      settings.filter <= 32'h4020_1008;
      settings.threshold <= 27'h0008000;
      settings.separation <= 9'h008;
    end else if (local_write) begin
      if (hit_shots)
        settings.shots <= 16'(strobed({16'b0, settings.shots}));
      if (hit_min_count)
        settings.min_count <= 20'(strobed({12'b0, settings.min_count}));
      if (hit_gain_limit)
        {settings.gain_max, settings.gain_min} <= strobed({settings.gain_max, settings.gain_min});
      if (hit_gain_step)
        {settings.step_up, settings.step_down} <= strobed({settings.step_up, settings.step_down});
      if (hit_filter)
        settings.filter <= strobed(settings.filter);
      if (hit_threshold)
        settings.threshold <= 27'(strobed({5'b0, settings.threshold}));
      if (hit_separation)
        settings.separation <= 9'(strobed({23'b0, settings.separation}));
    end

  // Status copy and CORE_UP
  logic       core_up;
  logic       core_up_sync;
  logic [2:0] status_copy;
  logic [3:0] status_value;

  assign status_value = {core_up_sync, status_copy & {3{core_up_sync}}};

  // Read data of local registers
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id)
      read_value = ID_VALUE;
    if (hit_status)
      read_value = {28'b0, status_value};
    if (hit_shots)
      read_value = {16'b0, settings.shots};
    if (hit_min_count)
      read_value = {12'b0, settings.min_count};
    if (hit_gain_limit)
      read_value = {settings.gain_max, settings.gain_min};
    if (hit_gain_step)
      read_value = {settings.step_up, settings.step_down};
    if (hit_filter)
      read_value = settings.filter;
    if (hit_threshold)
      read_value = {5'b0, settings.threshold};
    if (hit_separation)
      read_value = {23'b0, settings.separation};
  end

  // Command handshake
  //
  // The request is a pclk level and the acknowledge a core level, each seen through rgs_sync on the other clock.
  // The holding flops load only when both are low, at the edge that raises the request, and nothing resets them,
  // so the core always takes one whole command. The core side of the handshake and the factor request are on the
  // coefficient path reset, which follows the core reset by two clk_core cycles, and the pclk side sees the core
  // reset only through a synchronizer, so CORE_UP falls at the third pclk edge after core_rst_n falls, or the
  // fourth when the fall misses the first edge's setup. What each reset does in each phase:
  //
  // presetn, request low and acknowledge low: the pclk copy of the acknowledge comes out of reset as 1, so no new
  //   request starts until it has seen the core's low acknowledge through the synchronizer.
  // presetn, request high and not yet seen by the core: the request falls. The core either never sees it or takes
  //   it from the holding flops, which keep their value, so the command runs whole or not at all.
  // presetn, core has acknowledged: the command is done and the APB access is lost with the reset. The core drops
  //   its acknowledge once the request is low, and the pclk side waits for that before the next request.
  // presetn during a factor access: the core finishes the access from its own copies of address and data, and keeps
  //   its acknowledge high until then, so the pclk side cannot start another command behind it.
  // Core reset, request low: an access that starts before CORE_UP falls raises the request, and is handled as
  //   below. From then on every access ends with PSLVERR without a request.
  // Core reset, request high: the access ends with PSLVERR when CORE_UP falls, and the request falls with it. The
  //   core may still take the command and acknowledge it in the two cycles before its coefficient path is reset,
  //   and an acknowledge that pclk sees before CORE_UP falls ends the access normally. A commit taken then is
  //   cleared with the settings, and a factor write already done in the SRAM stays written. The reset lasts at
  //   least five pclk cycles, so the core comes out of it with the request low and never takes the command late.
  // Core reset after the acknowledge but before pclk has seen it: the access ends normally or with PSLVERR,
  //   whichever pclk sees first. CORE_UP is checked first when both arrive together.
  // Both resets: the core clears everything and the pclk side starts from request low and acknowledge busy.
  logic       command_pending;
  logic       command_request;
  logic       command_ack;
  logic       command_ack_sync;
  logic       command_start;
  logic       handshake_idle;
  logic [1:0] command;

  assign handshake_idle = !command_request && !command_ack_sync;
  assign command_start = core_up_sync && handshake_idle && ((access_start && crossing) || command_pending);

  always_comb begin
    command = COMMAND_CLEAR;
    if (hit_commit)
      command = COMMAND_COMMIT;
    if (hit_factor)
      command = apb_pwrite ? COMMAND_FACTOR_WRITE : COMMAND_FACTOR_READ;
  end

  // Holding flops
  logic        hold_clock;
  logic [1:0]  hold_command;
  settings_t   hold_settings;
  logic [7:0]  hold_address;
  logic [31:0] hold_data;
  logic [1:0]  hold_mask;
  logic [1:0]  hold_clear;

  rgs_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_command <= command;
    hold_settings <= settings;
    hold_address <= apb_paddr[9:2];
    hold_data <= apb_pwdata;
    hold_mask <= {&apb_pstrb[3:2], &apb_pstrb[1:0]};
    hold_clear <= apb_pwdata[1:0] & {2{apb_pstrb[0]}};
  end

  rgs_sync #(.RESET_VALUE(1'b1)) u_command_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (command_ack),
    .q     (command_ack_sync)
  );

  // APB response
  logic [31:0] factor_read_value;

  always_ff @(posedge pclk or negedge apb_rst_n)
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      accepted <= 1'b0;
      command_pending <= 1'b0;
      command_request <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (access_start)
        accepted <= 1'b1;
      if (apb_pready)
        accepted <= 1'b0;

      // Local registers and unmapped addresses
      if (access_start && !crossing) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !mapped;
        apb_prdata <= apb_pwrite ? '0 : read_value;
      end

      // Crossing access waiting to start
      if ((access_start && crossing) || command_pending) begin
        if (!core_up_sync) begin
          command_pending <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (handshake_idle) begin
          command_pending <= 1'b0;
          command_request <= 1'b1;
        end else begin
          command_pending <= 1'b1;
        end
      end

      // Request raised
      if (command_request) begin
        if (!core_up_sync) begin
          command_request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (command_ack_sync) begin
          command_request <= 1'b0;
          apb_pready <= 1'b1;
          apb_prdata <= hold_command == COMMAND_FACTOR_READ ? factor_read_value : '0;
        end
      end
    end

  // Core side of the command handshake
  logic command_request_sync;
  logic take;
  logic take_commit;
  logic take_clear;
  logic take_factor;
  logic frame_error;
  logic nodata_hit;

  rgs_sync u_command_request_sync (
    .clk   (clk_core),
    .rst_n (coef_rst_n),
    .d     (command_request),
    .q     (command_request_sync)
  );

  assign take = command_request_sync && !command_ack && !factor_request;
  assign take_commit = take && hold_command == COMMAND_COMMIT;
  assign take_clear = take && hold_command == COMMAND_CLEAR;
  assign take_factor = take && hold_command[1];

  // An access whose request fell while the SRAM was busy still completes, and the acknowledge stays high meanwhile
  always_ff @(posedge clk_core or negedge coef_rst_n)
    if (!coef_rst_n) begin
      command_ack <= 1'b0;
      factor_request <= 1'b0;
      factor_write <= 1'b0;
      factor_address <= '0;
      factor_write_data <= '0;
      factor_write_mask <= '0;
    end else if (factor_request) begin
      if (factor_ack) begin
        factor_request <= 1'b0;
        command_ack <= command_request_sync;
      end else begin
        command_ack <= !command_request_sync;
      end
    end else if (command_ack) begin
      if (!command_request_sync)
        command_ack <= 1'b0;
    end else if (take_factor) begin
      factor_request <= 1'b1;
      factor_write <= hold_command == COMMAND_FACTOR_WRITE;
      factor_address <= hold_address;
      factor_write_data <= hold_data;
      factor_write_mask <= hold_mask;
    end else if (take) begin
      command_ack <= 1'b1;
    end

  // Factor read data
  // No reset, because pclk may copy it in the cycles before it sees CORE_UP fall
  always_ff @(posedge clk_core)
    if (factor_request && factor_ack && !factor_write)
      factor_read_value <= factor_read_data;

  // Settings in use
  logic settings_clock;

  rgs_clock_gate u_settings_gate (
    .clk         (clk_core),
    .enable      (take_commit),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge core_rst_n)
    if (!core_rst_n)
      cfg_settings <= '0;
    else
      cfg_settings <= hold_settings;

  // Core status
  // A set pulse in the cycle of a clear wins.
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      core_up <= 1'b0;
      cfg_load <= 1'b0;
      cfg_valid <= 1'b0;
      frame_error <= 1'b0;
      nodata_hit <= 1'b0;
    end else begin
      core_up <= 1'b1;
      cfg_load <= take_commit;
      if (take_commit)
        cfg_valid <= 1'b1;
      frame_error <= frame_error_set || (frame_error && !(take_clear && hold_clear[0]));
      nodata_hit <= nodata_set || (nodata_hit && !(take_clear && hold_clear[1]));
    end

  // Status handshake
  // Both sides are cleared by the core reset, so they always restart from request and acknowledge equal. The pclk
  // side is asserted and released on pclk. The core loads the held status each time the acknowledge matches its
  // request and then toggles the request. The held status has no reset and stands still while the core is in reset,
  // because pclk may still be copying it.
  logic       status_request;
  logic       status_ack;
  logic       status_ack_sync;
  logic       status_request_sync;
  logic       status_load;
  logic [2:0] status_hold;

  rgs_sync u_status_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_load = core_up && status_request == status_ack_sync;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)
      status_request <= 1'b0;
    else if (status_load)
      status_request <= !status_request;

  always_ff @(posedge clk_core)
    if (status_load)
      status_hold <= {cfg_valid, nodata_hit, frame_error};

  rgs_sync u_status_request_sync (
    .clk   (pclk),
    .rst_n (core_pclk_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge pclk or negedge core_pclk_rst_n)
    if (!core_pclk_rst_n) begin
      status_ack <= 1'b0;
      status_copy <= '0;
    end else if (status_request_sync != status_ack) begin
      status_ack <= status_request_sync;
      status_copy <= status_hold;
    end

  // CORE_UP
  // The pclk copy of the core reset clears this synchronizer at the second pclk edge after core_rst_n falls, and
  // releases it through both flops.
  rgs_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (core_pclk_rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

endmodule
