#pragma once

#include "memory.h"
#include "sim.h"

struct FaultList {
  size_t population = 0;
  std::vector<Fault> faults;
};

FaultList sample_faults(const Design &design, int count, uint64_t seed);

// Test-mode constants and observability, for the untestable classes.
struct Analysis {
  std::vector<int> constant;            // by net: 0, 1 or -1
  std::vector<char> observed;           // by net, with the constants
  std::vector<char> observed_open;      // by net, with clock-gate enables never masked
  std::vector<char> observed_any;       // by net, without constants
  std::vector<std::vector<char>> pin_observed, pin_observed_open, pin_observed_any;  // by gate and input
  std::vector<char> functional_clock;   // by net: reached from clk_link or spi_sclk
  std::vector<char> feeds_sram;         // by net: reaches an SRAM input
  std::vector<char> feeds_sram_off;     // by net: reaches an input of a macro that is off
  std::vector<char> feeds_used_sram;    // by net: reaches an SRAM input that a write or read uses
  std::vector<char> memory_on;          // by gate: an SRAM with a memory enable that is not constant 0
  std::vector<std::vector<char>> unused_pin;  // by gate and input, for SRAMs: no access uses the pin
  std::vector<char> reset_pin;          // by net: drives a RESET_B pin
  std::vector<char> always_unknown;     // by net: SRAM read data through buffers and inverters
};

Analysis analyse(const Design &design, const Simulator &simulator);
// The same analysis as if every memory enable were held off, as in the 1.4 netlist.
Analysis memories_off(const Design &design, Analysis analysis);
std::string untestable_class(const Design &design, const Analysis &analysis, const Fault &fault);

struct GradeSummary {
  std::string netlist, patterns_path;
  size_t pattern_bytes = 0;
  int pattern_count[kKinds] = {0, 0, 0, 0, 0};
  std::map<std::string, size_t> memory_by_class;
  MemoryStats memory;  // detected by memory patterns, by class with the memories off
  uint64_t seed = 1;
  double target = 90.0;
  std::string class_list;  // one line a classed fault, if set
};

bool write_grade(const std::string &path, const Design &design, const FaultList &list,
                 const std::vector<int> &kind_of, const Analysis &analysis, const GradeSummary &summary);
