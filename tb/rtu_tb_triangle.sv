// Triangle-unit model on the east edge: takes leaf requests and returns tmax updates
module rtu_tb_triangle
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic sample,
  input  logic rst_n,
  input  logic [63:0] cycle,
  output logic [1:0] leaf_ready,
  output logic [1:0] tmax_valid,
  input  logic [1:0] tmax_ready,
  output logic [2*RAY_ID_W-1:0] tmax_ray_id,
  output logic [1:0] tmax_hit,
  output logic [63:0] tmax_value
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    int id;
    bit hit;
    logic [31:0] value;
    longint due;
    bit held;
  } answer_t;

  // settings
  int latency_min;
  int latency_max;
  bit reorder;
  int ready_percent [2];
  bit [1:0] ready_low;
  bit ready_high;
  bit hold_new;
  // rays whose answers are held as with hold_new
  bit hold_id [int];

  // state
  answer_t pending [2][$];
  bit [1:0] taken;
  bit in_reset;
  logic [1:0] rst_history;
  bit stray_request;
  int stray_id;

  initial begin
    latency_min = 4;
    latency_max = 4;
    reorder = 0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    ready_low = '0;
    ready_high = 0;
    hold_new = 0;
    taken = '0;
    in_reset = 1;
    rst_history = 2'b00;
    stray_request = 0;
    stray_id = 0;
    leaf_ready = '0;
    tmax_valid = '0;
    tmax_ray_id = '0;
    tmax_hit = '0;
    tmax_value = '0;
  end

  // one answer per accepted leaf request, on the request's lane
  function automatic void push(int lane, int id, bit hit, logic [31:0] value);
    answer_t entry;
    entry.id = id;
    entry.hit = hit;
    entry.value = value;
    entry.due = cycle + latency_min + $urandom_range(latency_max - latency_min);
    entry.held = hold_new || hold_id.exists(id);
    pending[lane].push_back(entry);
  endfunction

  function automatic void release_id(int id);
    for (int lane = 0; lane < 2; lane++) begin
      foreach (pending[lane][i]) begin
        if (pending[lane][i].held && pending[lane][i].id == id) begin
          pending[lane][i].held = 0;
          pending[lane][i].due = cycle + latency_min + $urandom_range(latency_max - latency_min);
        end
      end
    end
  endfunction

  function automatic void release_all();
    hold_id.delete();
    for (int lane = 0; lane < 2; lane++) begin
      foreach (pending[lane][i]) begin
        if (pending[lane][i].held) begin
          pending[lane][i].held = 0;
          pending[lane][i].due = cycle + latency_min + $urandom_range(latency_max - latency_min);
        end
      end
    end
  endfunction

  function automatic void send_stray(int id);
    stray_request = 1;
    stray_id = id;
  endfunction

  function automatic int outstanding();
    return pending[0].size() + pending[1].size() + int'(tmax_valid[0]) + int'(tmax_valid[1]) + int'(stray_request);
  endfunction

  function automatic int held_count();
    int count = 0;
    for (int lane = 0; lane < 2; lane++) begin
      foreach (pending[lane][i]) begin
        count += int'(pending[lane][i].held);
      end
    end
    return count;
  endfunction

  // drive
  // The model is reset with the core, so updates for rays lost to a core reset are dropped here.
  always @(negedge clk) begin
    int pick;
    for (int lane = 0; lane < 2; lane++) begin
      leaf_ready[lane] = ready_high || (!ready_low[lane] && ($urandom_range(99) < ready_percent[lane]));
      if (taken[lane] || in_reset) begin
        tmax_valid[lane] = 0;
        taken[lane] = 0;
      end
      if (in_reset) begin
        pending[lane].delete();
      end
      if (lane == 0 && stray_request && !tmax_valid[0]) begin
        stray_request = 0;
        tmax_valid[0] = 1;
        tmax_ray_id[RAY_ID_W-1:0] = RAY_ID_W'(stray_id);
        tmax_hit[0] = 1;
        tmax_value[31:0] = 32'h3f80_0000;
      end
      if (!tmax_valid[lane]) begin
        pick = -1;
        foreach (pending[lane][i]) begin
          if (!pending[lane][i].held && pending[lane][i].due <= cycle) begin
            if (pick < 0 || (reorder ? ($urandom_range(1) == 1) : (pending[lane][i].due < pending[lane][pick].due))) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          tmax_valid[lane] = 1;
          tmax_ray_id[lane * RAY_ID_W +: RAY_ID_W] = RAY_ID_W'(pending[lane][pick].id);
          tmax_hit[lane] = pending[lane][pick].hit;
          tmax_value[lane * 32 +: 32] = pending[lane][pick].value;
          pending[lane].delete(pick);
        end
      end
    end
  end

  // observe
  // The update port keeps working for two edges after rst_n falls. The answers are dropped once the
  // port is quiet, and not after rst_n rises, so that an update offered then waits for tmax_ready.
  always @(posedge sample) begin
    in_reset = !rst_n && !rst_history[1];
    for (int lane = 0; lane < 2; lane++) begin
      if (tmax_valid[lane] && tmax_ready[lane] && rst_history[1]) begin
        taken[lane] = 1;
      end
    end
    rst_history = {rst_history[0], rst_n};
  end

endmodule
