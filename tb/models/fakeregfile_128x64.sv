// Register file macro model, 128 x 64, one read and one write port

// Read and write phases of each lane's buffer sets, for the testbench's latency run
package rm_tb_macro_log;

  localparam int MAX_EVENTS = 65536;

  // bench cycle, kept by the testbench's cycle engine
  longint cycle = 0;

  int macros = 0;
  int unplaced = 0;
  int lost = 0;

  // A set starts as if read, so that its first write opens a phase
  bit reading [8] = '{default: 1'b1};

  int     event_count = 0;
  int     event_lane  [MAX_EVENTS] = '{default: 0};
  int     event_set   [MAX_EVENTS] = '{default: 0};
  bit     event_read  [MAX_EVENTS] = '{default: 1'b0};
  longint event_cycle [MAX_EVENTS] = '{default: 0};

  function automatic void enrol(int lane, int set, string path);
    macros++;
    if (lane < 0 || set < 0) begin
      unplaced++;
      $display("macro log: no lane or macro number in %s", path);
    end
  endfunction

  // Forget the accesses so far, which include those of a random start before the first reset
  function automatic void clear();
    for (int index = 0; index < 8; index++) begin
      reading[index] = 1'b1;
    end
    event_count = 0;
    lost = 0;
  endfunction

  // Log the first read after writes and the first write after reads of a set
  function automatic void access(int lane, int set, bit read);
    if (reading[2 * lane + set] == read) begin
      return;
    end
    reading[2 * lane + set] = read;
    if (event_count >= MAX_EVENTS) begin
      lost++;
      return;
    end
    event_lane[event_count] = lane;
    event_set[event_count] = set;
    event_read[event_count] = read;
    event_cycle[event_count] = cycle;
    event_count++;
  endfunction

  // Find the set that a lane writes first from cycle data_first on, and return that set's next first read (-1 if none)
  function automatic longint first_read(int lane, longint data_first, output int set);
    int written;
    set = -1;
    written = -1;
    for (int index = 0; index < event_count; index++) begin
      if (event_lane[index] != lane || event_cycle[index] < data_first) begin
        continue;
      end
      if (written < 0 && !event_read[index]) begin
        written = index;
        set = event_set[index];
      end else if (written >= 0 && event_read[index] && event_set[index] == set) begin
        return event_cycle[index];
      end
    end
    return -1;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // Read the old word, also when the same cycle writes it
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Write the bits that the mask selects
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Place this macro from its instance path, which keeps u_laneN and g_macro[M] in RTL and netlists alike
  int lane = -1;
  int set = -1;

  initial begin
    string path;
    bit    named;
    path = $sformatf("%m");
    named = 0;
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_lane") begin
        named = 1;
      end
      if (lane < 0 && path.substr(index, index + 5) == "u_lane" && path[index + 6] inside {["0":"3"]}) begin
        lane = path[index + 6] - "0";
      end
    end

    // A lane tested alone has no u_laneN above its macros and counts as lane 0
    if (!named) begin
      lane = 0;
    end

    for (int index = 0; index + 7 < path.len(); index++) begin
      if (set < 0 && path.substr(index, index + 6) == "g_macro") begin
        for (int digit = index + 7; digit < path.len() && digit < index + 16; digit++) begin
          if (path[digit] inside {["0":"7"]}) begin
            set = (path[digit] - "0") / 4;
            break;
          end
        end
      end
    end
    rm_tb_macro_log::enrol(lane, set, path);
  end

  // Report reads and writes to the log
  always @(posedge rclk) begin
    if (lane >= 0 && set >= 0 && ren_in === 1'b1) begin
      rm_tb_macro_log::access(lane, set, 1'b1);
    end
  end

  always @(posedge wclk) begin
    if (lane >= 0 && set >= 0 && wen_in === 1'b1) begin
      rm_tb_macro_log::access(lane, set, 1'b0);
    end
  end

endmodule
