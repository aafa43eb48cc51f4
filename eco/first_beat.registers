u_decoder.u_sequencer.load_count_q
