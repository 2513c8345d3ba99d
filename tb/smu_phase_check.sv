`timescale 1ns / 1ps

module smu_phase_check (
  input  logic       clk_core,
  input  logic       strobe,
  input  logic       rst_core_n,
  input  logic       rst_media_n,
  input  logic       rst_host_n,
  input  logic       host_phase,
  input  logic [7:0] media_phase,
  output logic       host_edge,          // the next core edge is a clk_host edge
  output logic       media_edge          // the next core edge is a clk_media edge
);

  import smu_tb_pkg::*;

  // The divided clocks are found from the phase outputs alone. Each toggles
  // on every rise of its clock and is seen at the strobe after that core
  // edge, so a toggle seen now belongs to edge env.cycle.
  localparam int MEDIA_RESUME = 16;      // core cycles from release to the first media toggle
  localparam int HOST_RESUME  = 32;
  localparam int HOLD_AFTER   = 16;      // core cycles into a reset after which the phase must be low

  logic       media_known = 0;
  logic       host_known  = 0;
  int         media_origin = 0;
  int         host_origin  = 0;
  logic [7:0] media_last = '0;
  logic       host_last  = 0;

  logic       block_pending = 0;         // all three resets seen asserted together
  int         media_reset_cycles = 0;
  int         host_reset_cycles  = 0;
  int         media_wait = -1;           // cycles since release while no toggle seen
  int         host_wait  = -1;
  logic       media_running = 0;
  logic       host_running  = 0;
  logic       first_host_after_block = 0;

  initial begin
    host_edge  = 0;
    media_edge = 0;
  end

  always @(posedge strobe) begin
    if (env != null && env.armed) begin
      int edge_number;
      logic [7:0] media_toggled;
      logic host_toggled;
      edge_number   = int'(env.cycle);
      media_toggled = media_phase ^ media_last;
      host_toggled  = host_phase ^ host_last;
      media_last    = media_phase;
      host_last     = host_phase;

      if (!rst_core_n && !rst_media_n && !rst_host_n) block_pending = 1;

      // MEDIA PHASE
      if (!rst_media_n) begin
        media_reset_cycles++;
        media_running = 0;
        media_wait    = -1;
        if (media_reset_cycles > HOLD_AFTER)
          env.check(media_phase === 8'h00, "mediaN_phase is not held low during a media reset");
      end else begin
        if (media_reset_cycles > 0) begin
          media_reset_cycles = 0;
          media_wait = 0;
          if (block_pending) media_known = 0;
        end
        if ($isunknown(media_phase)) env.fail("mediaN_phase is unknown");
        if (!media_running) begin
          if (media_toggled != 0) begin
            env.check(media_toggled == 8'hff, $sformatf("mediaN_phase lanes resume apart: toggled %02h", media_toggled));
            if (!media_known) begin
              media_known  = 1;
              media_origin = edge_number;
            end else begin
              env.check((edge_number - media_origin) % 2 == 0,
                        "mediaN_phase resumes off the clk_media grid after a reset that keeps the dividers");
            end
            media_running = 1;
            media_wait = -1;
          end else if (media_wait >= 0) begin
            media_wait++;
            if (media_wait > MEDIA_RESUME) begin
              env.fail("mediaN_phase does not resume after the media reset");
              media_wait = -1;
            end
          end
        end else begin
          bit on_grid;
          on_grid = (edge_number - media_origin) % 2 == 0;
          env.check(media_toggled == (on_grid ? 8'hff : 8'h00),
                    $sformatf("mediaN_phase toggled %02h on core edge %0d, expected every second edge", media_toggled, edge_number));
        end
      end

      // HOST PHASE
      if (!rst_host_n) begin
        host_reset_cycles++;
        host_running = 0;
        host_wait    = -1;
        if (host_reset_cycles > HOLD_AFTER)
          env.check(host_phase === 1'b0, "host_phase is not held low during a host reset");
      end else begin
        if (host_reset_cycles > 0) begin
          host_reset_cycles = 0;
          host_wait = 0;
          if (block_pending) begin
            host_known = 0;
            first_host_after_block = 1;
          end
        end
        if ($isunknown(host_phase)) env.fail("host_phase is unknown");
        if (!host_running) begin
          if (host_toggled) begin
            if (!host_known) begin
              host_known  = 1;
              host_origin = edge_number;
            end else begin
              env.check((edge_number - host_origin) % 4 == 0,
                        "host_phase resumes off the clk_host grid after a reset that keeps the dividers");
            end
            host_running = 1;
            host_wait = -1;
          end else if (host_wait >= 0) begin
            host_wait++;
            if (host_wait > HOST_RESUME) begin
              env.fail("host_phase does not resume after the host reset");
              host_wait = -1;
            end
          end
        end else begin
          bit on_grid;
          on_grid = (edge_number - host_origin) % 4 == 0;
          env.check(host_toggled == on_grid,
                    $sformatf("host_phase toggled %0d on core edge %0d, expected every fourth edge", host_toggled, edge_number));
        end

        // Every clk_host rise is also a clk_media rise, from the first one on
        if (host_toggled) begin
          env.check(media_known && (edge_number - media_origin) % 2 == 0,
                    $sformatf("host_phase toggle on core edge %0d is not on a clk_media edge%s", edge_number,
                              first_host_after_block ? " (first toggles after a block reset)" : ""));
          first_host_after_block = 0;
        end
      end

      if (rst_core_n && rst_media_n && rst_host_n) block_pending = 0;

      // Edges ahead
      media_edge = media_known && ((edge_number + 1 - media_origin) % 2 == 0);
      host_edge  = host_known && ((edge_number + 1 - host_origin) % 4 == 0);
    end
  end

endmodule
