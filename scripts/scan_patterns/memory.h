#pragma once

#include "sim.h"

// MACRO PINS
// Ports in the order A, A_BIST, B, B_BIST; side 0 is A and its BIST port, side 1 is B.
constexpr int kPorts = 4;
constexpr int kAddressBits = 9;
constexpr int kDataBits = 32;
constexpr int kWords = 1 << kAddressBits;
extern const char *const port_prefix[kPorts];

struct Macro {
  int gate = -1;
  bool on = false;  // some memory enable is free in test mode
  // input pin indices, -1 where the cell has no such pin
  int clock[kPorts], enable[kPorts], write[kPorts], read[kPorts];
  int address[kPorts][kAddressBits], data[kPorts][kDataBits], mask[kPorts][kDataBits];
  int bist_enable[2];
  int dout[2][kDataBits];  // output pin indices
  std::vector<int> capture_flops;  // scan flops whose D is B_DOUT through buffers and inverters
};

std::vector<Macro> find_macros(const Design &design, const Simulator &simulator, const std::vector<char> &memory_on);

// What the good machine did with one macro in one memory pattern.
struct MacroTrace {
  int written = -1;  // the address of a known write, -1 if none
  bool read_back = false;  // a known read returned the word that this pattern wrote
  bool read_unknown = false;  // a read may have reached a word that a write left unknown
};

struct MemoryStats {
  size_t simulated = 0;
  size_t unknown_after_bist = 0;  // faulty machines that the BIST may not leave at zero
  size_t written_in_shift = 0;    // faulty machines that may write a macro while shifting
};

// SEQUENTIAL SIMULATION
// Memory patterns are simulated edge by edge over the whole netlist, with one machine a bit:
// bit 0 is the good machine and bits 1 to 63 faulty ones. The macros' contents are carried from
// one pattern to the next in file order, starting from all zeros.
class MemorySimulator {
 public:
  MemorySimulator(const Design &design, const Simulator &simulator, const std::vector<Macro> &macros,
                  const std::vector<int> &input_nets, const std::vector<std::pair<int, int>> &held);

  // Expected unload and outputs of each pattern, and what each macro did.
  void expect(std::vector<Pattern> &patterns, std::vector<std::vector<MacroTrace>> *traces = nullptr) const;
  // Index of the first pattern that detects each listed fault, or -1.
  std::vector<int> detect(const std::vector<Fault> &faults, const std::vector<int> &which,
                          const std::vector<Pattern> &patterns, int threads, MemoryStats *stats = nullptr) const;

 private:
  struct Injection {
    int pin;
    bool output;
    uint64_t zero, one;  // machines held at 0 and at 1
  };
  struct Machines;
  void run(Machines &machines, const std::vector<Pattern> &patterns, std::vector<Pattern> *expected,
           std::vector<std::vector<MacroTrace>> *traces, std::vector<int> *first) const;
  void frame(Machines &machines, const Pattern *pattern, bool shift, bool last,
             std::vector<MacroTrace> *trace) const;

  const Design &design;
  const Simulator &simulator;
  const std::vector<Macro> &macros;
  std::vector<int> input_nets;
  std::vector<std::pair<int, int>> held;
  int clock_net, enable_net;
  std::vector<int> macro_of;                  // by gate, -1 if not a macro
  std::vector<std::vector<char>> bist_cone;   // by macro and gate: the gate can change what the BIST leaves
};
