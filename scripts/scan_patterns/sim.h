#pragma once

#include "model.h"

// PATTERNS
enum PatternKind { CAPTURE = 0, RESET = 1, CS_RESET = 2, SHIFT = 3, MEMORY = 4 };
constexpr int kKinds = 5;
extern const char *const kind_names[kKinds];

struct Pattern {
  int kind = CAPTURE;
  int edges = 1;                 // capture edges of a memory pattern
  std::vector<uint8_t> load;     // one a scan flop, in chain order; 0, 1 or 2 for X
  std::vector<uint8_t> inputs;   // one a pattern input
  std::vector<uint8_t> unload;   // expected, filled by the good machine
  std::vector<uint8_t> outputs;
};

// One block of up to 64 patterns, as values of the input ports in both phases and of the
// scan flops after the load. Phase Q is the quiet state before the event, phase E the event
// (the clock high, rst_n low or spi_cs_n high).
struct Block {
  int count = 0;
  uint64_t valid = 0;
  std::vector<V> port_q, port_e;  // by net; only input ports and constants are read
  std::vector<V> load;            // by scan index
};

struct Fault {
  int gate = -1;
  int pin = -1;
  bool output = false;
  int value = 0;
};

struct Good {
  std::vector<V> q, e;   // by net
  std::vector<V> next;   // by scan index
};

class Simulator {
 public:
  Simulator(const Design &design, const std::vector<int> &scan_flops);

  void good(const Block &block, Good &result) const;
  uint64_t detect(const Fault &fault, const Block &block, const Good &good, int context) const;
  void make_contexts(int count);

  const Design &design;
  std::vector<int> scan;          // gate of each scan index
  std::vector<int> scan_index;    // by gate, -1 if not a scan flop
  std::vector<char> is_output;    // by net

 private:
  struct Context {
    std::vector<V> fq, fe;
    std::vector<uint32_t> mark_q, mark_e, queued_q, queued_e, touched_mark;
    std::vector<std::vector<int>> buckets;
    std::vector<int> changed_q, touched;
    uint32_t stamp = 0;
  };
  mutable std::vector<Context> contexts;
};

V evaluate_output(const Design &design, int gate, int output, int phase, const V *q, const V *e);
V flop_next(const Design &design, int gate, V old, const V *q, const V *e);
