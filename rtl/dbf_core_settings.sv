// Core copies of the shadowed settings. At frame_load the register file's values are
// taken, with the frame size clamped, when an update is pending or when a core reset has
// left a reload request and software has no unfinished changes. Every load is reported
// back to the AXI side by load_done_held, which is written only at core edges where axi_clk
// falls, so exactly one axi_clk edge sees it.
module dbf_core_settings
  import dbf_pkg::*;
(
  input  logic      core_clk,
  input  logic      core_rst_n,
  input  logic      axi_high,
  input  logic      frame_load,
  input  settings_t reg_settings,
  input  logic      update_pending,
  input  logic      regs_dirty,
  output settings_t settings,
  output logic      load_done_held
);

  localparam logic [11:0] MIN_WIDTH  = 12'd16;
  localparam logic [11:0] MIN_HEIGHT = 12'd8;

  settings_t clamped;
  logic      reload;
  logic      load;
  logic      load_owed;

  // frame size clamp
  always_comb begin
    clamped = reg_settings;

    if (reg_settings.width < MIN_WIDTH)
      clamped.width = MIN_WIDTH;
    else if (reg_settings.width > 12'(MAX_WIDTH))
      clamped.width = 12'(MAX_WIDTH);
    else
      clamped.width = {reg_settings.width[11:1], 1'b0};

    if (reg_settings.height < MIN_HEIGHT)
      clamped.height = MIN_HEIGHT;
    else if (reg_settings.height > 12'(MAX_HEIGHT))
      clamped.height = 12'(MAX_HEIGHT);
  end

  assign load = frame_load && (update_pending || (reload && !regs_dirty));

  // load
  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      settings <= SETTINGS_DEFAULT;
      reload   <= 1'b1;
    end else if (load) begin
      settings <= clamped;
      reload   <= 1'b0;
    end

  // load acknowledge, handed over at the next core edge where axi_clk falls
  always_ff @(posedge core_clk)
    if (!core_rst_n || axi_high)
      load_owed <= 1'b0;
    else
      load_owed <= load_owed || load;

  // A core reset drops an acknowledge that no axi_clk edge has seen, as it undoes the load.
  always_ff @(posedge core_clk)
    if (axi_high)
      load_done_held <= core_rst_n && (load || load_owed);

endmodule
