module mode_streams;
  import efpga_model_pkg::*;

  task automatic write_stream(string path, efpga_config image, string what);
    bit [31:0] stream[$];
    integer handle;
    void'(efpga_bitstream::make_stream(image, 0, TOTAL_FRAMES, 0, stream));
    handle = $fopen(path, "w");
    if (handle == 0) begin
      $display("error: cannot write %s", path);
      $finish;
    end
    foreach (stream[i])
      $fdisplay(handle, "%08h", stream[i]);
    $fclose(handle);
    $display("stream %s words %0d loops %0d", what, stream.size(), image.loop_count);
  endtask

  initial begin
    string previous_path;
    string virus_path;
    int seed;
    efpga_random random;
    efpga_config previous;
    efpga_config virus;
    string message;

    if (!$value$plusargs("previous=%s", previous_path) || !$value$plusargs("virus=%s", virus_path)
        || !$value$plusargs("seed=%d", seed)) begin
      $display("error: +previous, +virus and +seed are needed");
      $finish;
    end

    // a random configuration goes first, so that the virus load overwrites latches that hold values.
    // its turns close no loop, which would oscillate in a simulation without delays.
    random = new(seed);
    previous = new();
    previous.randomize_fabric(random, 10, 0);

    // every cluster is enabled, so that every user register takes its init value at the fabric reset
    // and no signal is unknown when the virus load begins.
    for (int s = 0; s < SITES; s++)
      previous.cluster_enable[s] = site_has_cluster(s);
    previous.encode();
    virus = new();
    virus.power_virus();
    if (previous.loop_count != 0 || virus.loop_count != 0)
      $display("error: a configuration closes a loop of turns");
    if (virus.hop_violations(message) != 0)
      $display("error: the virus breaks the fphase rule: %s", message);
    write_stream(previous_path, previous, "previous");
    write_stream(virus_path, virus, "virus");
    $display("done");
    $finish;
  end
endmodule
