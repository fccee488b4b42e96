`timescale 1ns/1ps
module mdm_emulator (
  input  logic         emu_clk,
  input  logic         emu_rst_n,
  input  logic         emu_req_valid,
  output logic         emu_req_ready,
  input  logic         emu_req_write,
  input  logic [39:0]  emu_req_addr,
  input  logic [127:0] emu_req_data,
  output logic         emu_rsp_valid,
  input  logic         emu_rsp_ready,
  output logic [127:0] emu_rsp_data
);
  import mdm_model::*;

  // settings
  int ready_percent = 100;
  int valid_percent = 100;
  int latency_min = 2;
  int latency_max = 4;
  bit hold_after_two = 0;
  bit holding = 0;

  typedef struct {
    line_addr_t line;
    line_data_t data;
    longint due;
    bit before_core_reset;
  } fetch_t;
  fetch_t fetches[$];
  int response_beat = 0;

  line_addr_t writeback_line = '0;
  line_data_t writeback_data = '0;
  int writeback_beats = 0;
  line_addr_t writeback_log[$];
  longint writeback_start_cycles[$];

  longint cycle = 0;
  int fetch_commands = 0;
  int writeback_lines = 0;
  int commands = 0;
  int dropped_fetches = 0;
  real last_command_time = 0.0;
  real last_response_time = 0.0;

  // A command accepted within four cycles of a core reset counts as started before it, because the port learns
  // of the reset through a synchronizer.
  bit core_reset_seen = 0;
  real core_reset_time = 0.0;

  // block outputs, sampled at the falling edge
  logic sampled_valid = 0;
  logic sampled_write = 0;
  logic [39:0] sampled_address = '0;
  logic [127:0] sampled_data = '0;
  logic sampled_rsp_ready = 0;
  logic sampled_in_reset = 0;
  bit waiting = 0;
  logic [39:0] waiting_address = '0;
  logic [127:0] waiting_data = '0;
  bit waiting_write = 0;
  bit reset_since = 0;

  initial begin
    emu_req_ready = 0;
    emu_rsp_valid = 0;
    emu_rsp_data = '0;
  end

  function automatic void note_core_reset();
    core_reset_seen = 1;
    core_reset_time = $realtime;
    foreach (fetches[i])
      fetches[i].before_core_reset = 1;
  endfunction

  function automatic bit owed_before_core_reset();
    foreach (fetches[i])
      if (fetches[i].before_core_reset)
        return 1;
    return 0;
  endfunction

  always @(negedge emu_clk) begin
    sampled_valid = emu_req_valid;
    sampled_write = emu_req_write;
    sampled_address = emu_req_addr;
    sampled_data = emu_req_data;
    sampled_rsp_ready = emu_rsp_ready;
    sampled_in_reset = !emu_rst_n;
  end

  // emulator reset drops every fetch not fully answered and every partial write-back
  always @(negedge emu_rst_n) begin
    if (cycle > 0)
      $display("%0.3f ns: emu_rst_n asserted with %0d fetches unanswered and %0d beats of a write-back of %h accepted",
               $realtime, fetches.size(), writeback_beats, {writeback_line, 6'b0});
    dropped_fetches += fetches.size();
    fetches.delete();
    response_beat = 0;
    writeback_beats = 0;
    emu_req_ready = 0;
    emu_rsp_valid = 0;
    waiting = 0;
    reset_since = 1;
    holding = 0;
    #0.01;
    if (emu_req_valid || emu_rsp_ready)
      error("emu_req_valid or emu_rsp_ready high just after emu_rst_n asserted");
  end

  always @(posedge emu_rst_n)
    emu_req_ready = 1;

  always @(posedge emu_clk) begin
    bit accepted;
    bit next_ready;
    bit next_valid;
    fetch_t fetch;
    cycle++;
    if (!emu_rst_n) begin
      if (sampled_in_reset && (sampled_valid || sampled_rsp_ready))
        error("emu_req_valid or emu_rsp_ready high during emu_rst_n");
    end
    else begin
      // command beat
      accepted = sampled_valid && emu_req_ready;
      if (waiting && !reset_since) begin
        if (!sampled_valid)
          error($sformatf("emu_req_valid fell before the beat for %h was accepted", waiting_address));
        else if (sampled_address != waiting_address || sampled_write != waiting_write ||
                 (waiting_write && sampled_data != waiting_data))
          error($sformatf("emulator command changed while waiting: %h to %h", waiting_address, sampled_address));
      end
      reset_since = 0;
      waiting = sampled_valid && !emu_req_ready;
      waiting_address = sampled_address;
      waiting_data = sampled_data;
      waiting_write = sampled_write;
      if (sampled_valid && sampled_address[5:0] != 0)
        error($sformatf("emulator address %h is not line aligned", sampled_address));

      if (accepted) begin
        if (writeback_beats == 0) begin
          commands++;
          last_command_time = $realtime;
          if (core_reset_seen && owed_before_core_reset() && $realtime > core_reset_time + 32.0)
            error($sformatf("new emulator command %h while fetch beats from before the core reset are owed",
                            sampled_address));
        end
        if (sampled_write) begin
          if (writeback_beats == 0) begin
            writeback_line = sampled_address[39:6];
            writeback_start_cycles.push_back(cycle);
          end
          else if (sampled_address[39:6] != writeback_line)
            error($sformatf("write-back beat %0d for %h inside the write-back of %h", writeback_beats,
                            sampled_address, {writeback_line, 6'b0}));
          writeback_data[128*writeback_beats +: 128] = sampled_data;
          writeback_beats++;
          if (hold_after_two && writeback_beats == 2)
            holding = 1;
          if (writeback_beats == 4) begin
            writeback_beats = 0;
            writeback_lines++;
            writeback_log.push_back(writeback_line);
            note_writeback(writeback_line, writeback_data);
          end
        end
        else begin
          if (writeback_beats != 0) begin
            error($sformatf("fetch of %h inside a write-back", sampled_address));
            writeback_beats = 0;
          end
          fetch.line = sampled_address[39:6];
          fetch.data = memory_line(fetch.line);
          fetch.due = cycle + random_range(latency_min, latency_max);
          fetch.before_core_reset = 0;
          fetches.push_back(fetch);
          fetch_commands++;
        end
      end

      // response beat
      if (emu_rsp_valid && sampled_rsp_ready) begin
        response_beat++;
        last_response_time = $realtime;
        if (response_beat == 4) begin
          response_beat = 0;
          void'(fetches.pop_front());
          if (core_reset_seen && !owed_before_core_reset())
            core_reset_seen = 0;
        end
      end

      next_ready = !holding && chance(ready_percent);
      next_valid = emu_rsp_valid && !(sampled_rsp_ready);
      if (!next_valid && fetches.size() > 0 && fetches[0].due <= cycle && chance(valid_percent))
        next_valid = 1;
      #1;
      if (emu_rst_n) begin
        emu_req_ready = next_ready;
        emu_rsp_valid = next_valid;
        if (next_valid)
          emu_rsp_data = fetches[0].data[128*response_beat +: 128];
        else
          emu_rsp_data = {4{next_random()}};
      end
    end
  end

endmodule
