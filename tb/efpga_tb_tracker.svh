  // The fabric's restart and stop follow a handshake across clocks, so the exact fclk edge of each
  // change is left open. Every edge that the DUT may or may not have taken keeps one model state
  // per outcome, and fio_out prunes them.
  efpga_fabric fabric = new();
  efpga_state candidates[$];
  efpga_config latest;
  bit allow_stop = 0;
  bit allow_start = 0;
  bit allow_resume = 0;
  int epoch = 0;
  int skip_compare = 0;
  bit tracking = 0;

  // fabric input stimulus: 0 hold, 1 toggle, 2 random
  int input_mode = 0;
  bit [95:0] input_now = '0;
  bit [95:0] input_before = '0;
  efpga_random input_random = new(11);

  function automatic int open_window();
    epoch++;
    return epoch;
  endfunction

  function automatic void use_image(efpga_config image);
    string message;
    latest = image;
    if (image.hop_violations(message) != 0)
      fail($sformatf("configuration breaks the fphase rule for hops: %s", message));
    if (image.loop_count != 0)
      fail($sformatf("configuration has %0d looped switch-box outputs", image.loop_count));
  endfunction

  // after an fclk reset the fabric is stopped and its outputs are 0
  function automatic void tracker_reset(int skip);
    efpga_state state;
    state = new(latest);
    for (int s = 0; s < SITES; s++)
      state.q_known[s] = '0;
    candidates.delete();
    candidates.push_back(state);
    skip_compare = skip;
    allow_stop = 0;
    allow_start = 0;
    allow_resume = 0;
  endfunction

  function automatic void require_stopped(int mark, string what);
    efpga_state kept[$];
    foreach (candidates[i])
      if (!candidates[i].running)
        kept.push_back(candidates[i]);
    if (tracking && kept.size() == 0)
      fail($sformatf("%s: the fabric did not stop", what));
    if (kept.size() > 0)
      candidates = kept;
  endfunction

  function automatic void require_started(int mark, string what);
    efpga_state kept[$];
    foreach (candidates[i])
      if (candidates[i].running && candidates[i].born >= mark)
        kept.push_back(candidates[i]);
    if (tracking && kept.size() == 0)
      fail($sformatf("%s: the fabric did not start", what));
    if (kept.size() > 0)
      candidates = kept;
  endfunction

  function automatic void track_edge(bit [95:0] seen, bit [95:0] fio_in_reg);
    efpga_state next[$];
    efpga_state kept[$];
    efpga_state state;
    efpga_state spawn;
    bit merged;
    if (!tracking)
      return;
    foreach (candidates[i]) begin
      state = candidates[i];
      if (state.running) begin
        // a fabric reset always completes its four edges
        if (allow_stop && (state.reset_left == 0 || state.reset_left == RESET_EDGES)) begin
          spawn = state.copy();
          spawn.running = 0;
          next.push_back(spawn);
        end
        fabric.fabric_edge(state, fio_in_reg);
        next.push_back(state);
      end else begin
        if (allow_start) begin
          spawn = state.copy();
          spawn.running = 1;
          spawn.reset_left = RESET_EDGES;
          spawn.image = latest;
          spawn.born = epoch;
          fabric.fabric_edge(spawn, fio_in_reg);
          next.push_back(spawn);
        end
        if (allow_resume) begin
          spawn = state.copy();
          spawn.running = 1;
          spawn.image = latest;
          spawn.born = epoch;
          fabric.fabric_edge(spawn, fio_in_reg);
          next.push_back(spawn);
        end
        next.push_back(state);
      end
    end

    // prune by the outputs
    if (skip_compare > 0) begin
      skip_compare--;
      kept = next;
    end else begin
      foreach (next[i])
        if (next[i].agrees(seen))
          kept.push_back(next[i]);
      if (kept.size() == 0) begin
        fail($sformatf("fio_out %h, the model gives %h (known %h) from %0d states", seen,
                       next[0].fio_out, next[0].fio_out_known, next.size()));
        tracking = 0;
        return;
      end
    end

    // merge equal states, keeping the latest start
    candidates.delete();
    foreach (kept[i]) begin
      merged = 0;
      foreach (candidates[j])
        if (!merged && candidates[j].same(kept[i])) begin
          merged = 1;
          if (kept[i].born > candidates[j].born)
            candidates[j].born = kept[i].born;
        end
      if (!merged)
        candidates.push_back(kept[i]);
    end
    if (candidates.size() > 64) begin
      fail($sformatf("%0d model states remain open", candidates.size()));
      tracking = 0;
    end
  endfunction

  // fio_out is compared and fio_in is driven at every falling fclk edge
  always @(negedge fclk) begin
    track_edge(fio_out, input_before);
    input_before = input_now;
    case (input_mode)
      1: input_now = ~input_now;
      2: input_now = {input_random.next(), input_random.next(), input_random.next()};
      default: input_now = input_now;
    endcase
    fio_in = input_now;
  end

