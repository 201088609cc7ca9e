package macro_monitor_pkg;

  typedef struct {
    string      path;
    realtime    time_ns;
    int         address;
    logic [63:0] data;
    logic [63:0] mask;
  } write_event_t;

  // every macro write, in time order, for the bench to consume
  write_event_t write_events[$];

  function automatic void log_write(string path, realtime time_ns, int address, logic [63:0] data, logic [63:0] mask);
    write_event_t entry;
    entry.path = path;
    entry.time_ns = time_ns;
    entry.address = address;
    entry.data = data;
    entry.mask = mask;
    write_events.push_back(entry);
  endfunction

  typedef struct {
    string      path;
    realtime    time_ns;
    int         address;
  } read_event_t;

  read_event_t read_events[$];

  function automatic void log_read(string path, realtime time_ns, int address);
    read_event_t entry;
    entry.path = path;
    entry.time_ns = time_ns;
    entry.address = address;
    read_events.push_back(entry);
  endfunction

endpackage
