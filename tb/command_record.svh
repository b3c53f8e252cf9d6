// Expected state of one read command, from its first descriptor to its completion.
class command_record;

  bit busy;                    // tag in use until its completion is taken
  bit open;                    // units still to stream
  int count;
  int received;
  int streamed;
  unit_address_t address[$];
  unit_kind_t    kind[$];
  longint        landed[$];
  longint        started[$];     // first stream beat valid
  longint        finished[$];    // last stream beat transferred

  function void start(int units);
    busy = 1;
    open = 1;
    count = units;
    received = 0;
    streamed = 0;
    address.delete();
    kind.delete();
    landed.delete();
    started.delete();
    finished.delete();
  endfunction

  function bit has_error();
    for (int i = 0; i < kind.size(); i++)
      if (kind[i] != UNIT_GOOD)
        return 1;
    return 0;
  endfunction

endclass
