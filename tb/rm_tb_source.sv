// Ingest stream source

module rm_tb_source (
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser
);

  // beat kinds, as in the case loader
  localparam int STRAY = 0;
  localparam int HEADER0 = 1;
  localparam int HEADER1 = 2;
  localparam int DATA = 3;

  // queued beats
  logic [63:0] queue_data      [$];
  bit          queue_last      [$];
  bit          queue_user      [$];
  int          queue_kind      [$];
  int          queue_block     [$];
  bit          queue_last_data [$];
  int          queue_pause     [$];
  bit          queue_wait_idle [$];

  // beat on the bus
  int     current_kind = STRAY;
  int     current_block = -1;
  bit     current_last_data = 0;
  int     pause_left = 0;
  bit     pause_loaded = 0;
  bit     taken = 0;

  // results of the last step
  bit     accepted = 0;
  int     accepted_kind = STRAY;
  int     accepted_block = -1;
  bit     accepted_last_data = 0;
  bit     inside_block = 0;
  bit     pausing = 0;
  longint accepted_total = 0;

  initial begin
    tdata = '0;
    tvalid = 0;
    tlast = 0;
    tuser = 0;
  end

  function automatic void push(logic [63:0] data, bit last, bit user, int kind, int block, bit last_data, int pause,
                               bit wait_idle);
    queue_data.push_back(data);
    queue_last.push_back(last);
    queue_user.push_back(user);
    queue_kind.push_back(kind);
    queue_block.push_back(block);
    queue_last_data.push_back(last_data);
    queue_pause.push_back(pause);
    queue_wait_idle.push_back(wait_idle);
  endfunction

  function automatic int head_block();
    return queue_block.size() > 0 ? queue_block[0] : -1;
  endfunction

  function automatic int pending();
    return queue_data.size() + (tvalid ? 1 : 0);
  endfunction

  // Drop every queued beat and the one on the bus, as a reset of the receiver does
  function automatic void flush();
    queue_data.delete();
    queue_last.delete();
    queue_user.delete();
    queue_kind.delete();
    queue_block.delete();
    queue_last_data.delete();
    queue_pause.delete();
    queue_wait_idle.delete();
    tvalid = 0;
    tlast = 0;
    tuser = 0;
    taken = 0;
    pause_loaded = 0;
    pause_left = 0;
    inside_block = 0;
    pausing = 0;
  endfunction

  // One cycle: offer a beat unless held, then see whether it is taken
  function automatic void step(bit ready, bit gap, bit idle);
    accepted = 0;
    pausing = 0;
    if (taken) begin
      tvalid = 0;
      tlast = 0;
      tuser = 0;
      taken = 0;
    end
    if (!tvalid && queue_data.size() > 0) begin
      if (!pause_loaded) begin
        pause_left = queue_pause[0];
        pause_loaded = 1;
      end
      if (pause_left > 0) begin
        pause_left--;
        pausing = 1;
      end else if ((queue_wait_idle[0] && !idle) || gap) begin
        pausing = queue_wait_idle[0];
      end else begin
        tdata = queue_data.pop_front();
        tlast = queue_last.pop_front();
        tuser = queue_user.pop_front();
        current_kind = queue_kind.pop_front();
        current_block = queue_block.pop_front();
        current_last_data = queue_last_data.pop_front();
        void'(queue_pause.pop_front());
        void'(queue_wait_idle.pop_front());
        pause_loaded = 0;
        tvalid = 1;
      end
    end
    if (tvalid && ready) begin
      taken = 1;
      accepted = 1;
      accepted_kind = current_kind;
      accepted_block = current_block;
      accepted_last_data = current_last_data;
      accepted_total++;
      if (current_kind == HEADER0) begin
        inside_block = 1;
      end
      if (current_kind == DATA && tlast) begin
        inside_block = 0;
      end
    end
  endfunction

endmodule
