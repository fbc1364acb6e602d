#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <map>
#include <random>

#include "classify.h"

// SAMPLE
// Stuck-at 0 and 1 on every signal pin of every cell, open pins included.
FaultList sample_faults(const Design &design, int count, uint64_t seed) {
  std::vector<Fault> sites;
  for (int g = 0; g < (int)design.gates.size(); g++) {
    const CellType &type = design.type_of(g);
    if (type.kind == Kind::Assign) continue;
    for (int p = 0; p < (int)type.inputs.size(); p++) sites.push_back({g, p, false, 0});
    for (int p = 0; p < (int)type.outputs.size(); p++) sites.push_back({g, p, true, 0});
  }
  FaultList list;
  list.population = sites.size() * 2;
  std::vector<size_t> chosen(list.population);
  for (size_t i = 0; i < chosen.size(); i++) chosen[i] = i;
  size_t take = std::min<size_t>(count, chosen.size());
  std::mt19937_64 random(seed);
  for (size_t i = 0; i < take; i++) {
    std::uniform_int_distribution<size_t> pick(i, chosen.size() - 1);
    std::swap(chosen[i], chosen[pick(random)]);
  }
  chosen.resize(take);
  std::sort(chosen.begin(), chosen.end());
  for (size_t index : chosen) {
    Fault fault = sites[index / 2];
    fault.value = (int)(index % 2);
    list.faults.push_back(fault);
  }
  return list;
}

namespace {

const V X{0, 0};

int constant_of(V q, V e) {
  if ((q.zero & 1) && (e.zero & 1)) return 0;
  if ((q.one & 1) && (e.one & 1)) return 1;
  return -1;
}

bool is_tie(const Design &design, int gate) {
  const CellType &type = design.type_of(gate);
  return type.kind == Kind::Comb && type.inputs.empty();
}


// Observability: a net is observed if it is an output or reaches an observed input pin; a
// pin of a combinational cell is observed unless the constants on the cell's other inputs
// fix its output. Mode 0 uses the constants, mode 1 the constants except a clock gate's test
// enable, mode 2 none.
void observability(const Design &design, const Simulator &simulator, const std::vector<int> &constant, int mode,
                   std::vector<char> &net_observed, std::vector<std::vector<char>> &pin_observed) {
  static const std::vector<int> gate_function =
      compile_function("CLK*(GATE+SCE)", {"CLK", "GATE", "SCE"});
  static const std::vector<int> latch_function =
      compile_function("RESET_B*!GATE_N*D", {"D", "GATE_N", "RESET_B"});
  size_t gates = design.gates.size();
  net_observed.assign(design.nets.size(), 0);
  pin_observed.assign(gates, {});
  auto known = [&](int net) { return mode == 2 || net < 0 ? -1 : constant[net]; };
  for (size_t g = 0; g < gates; g++) {
    const Gate &gate = design.gates[g];
    const CellType &type = design.types[gate.type];
    pin_observed[g].assign(type.inputs.size(), 0);
    if (type.kind == Kind::ScanFlop) {
      int enable = known(gate.in[2]);
      pin_observed[g] = {enable != 1, enable != 0, 1, 1, 1};
    }
  }
  auto net_done = [&](int net) {
    char seen = simulator.is_output[net];
    for (auto &load : design.nets[net].loads) seen |= pin_observed[load.first][load.second];
    net_observed[net] = seen;
  };
  for (auto it = design.order.rbegin(); it != design.order.rend(); ++it) {
    int g = *it;
    const Gate &gate = design.gates[g];
    const CellType &type = design.types[gate.type];
    char any = 0;
    for (int net : gate.out) {
      if (net < 0) continue;
      net_done(net);
      any |= net_observed[net];
    }
    if (!any) continue;
    const std::vector<int> *program = nullptr;
    if (type.kind == Kind::Comb) program = &type.functions[0];
    if (type.kind == Kind::ClockGate) program = &gate_function;
    if (type.kind == Kind::Latch) program = &latch_function;
    for (size_t p = 0; p < gate.in.size(); p++) {
      if (!program || type.outputs.size() != 1 || (type.kind == Kind::Latch && p == 2)) {
        pin_observed[g][p] = 1;
        continue;
      }
      // Exact: every free input takes all its values at once, one truth-table row a bit.
      V in[64];
      int free = 0;
      uint64_t rows = ~0ull;
      bool exact = true;
      for (size_t q = 0; q < gate.in.size(); q++) {
        if (q == p) continue;
        int value = known(gate.in[q]);
        if (mode == 1 && type.kind == Kind::ClockGate && q == 2) value = -1;
        if (value >= 0) {
          in[q] = v_const(value);
        } else if (free < 6) {
          uint64_t word = 0;
          for (int row = 0; row < 64; row++)
            if (row >> free & 1) word |= 1ull << row;
          in[q] = {~word, word};
          free++;
        } else {
          in[q] = X;
          exact = false;
        }
      }
      if (free < 6) rows = (1ull << (1 << free)) - 1;
      if (free == 6) rows = ~0ull;
      in[p] = v_const(0);
      V low = run_function(*program, in);
      in[p] = v_const(1);
      V high = run_function(*program, in);
      bool fixed = exact && (((low.zero & high.zero) | (low.one & high.one)) & rows) == rows;
      pin_observed[g][p] = !fixed;
    }
  }
  for (size_t n = 0; n < design.nets.size(); n++) {
    int driver = design.nets[n].driver;
    if (driver < 0 || !combinational(design.type_of(driver).kind)) net_done((int)n);
  }
}

void forward(const Design &design, std::vector<char> &mark, std::vector<int> stack) {
  for (int net : stack) mark[net] = 1;
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    for (auto &load : design.nets[net].loads) {
      if (!combinational(design.type_of(load.first).kind)) continue;
      for (int out : design.gates[load.first].out)
        if (out >= 0 && !mark[out]) mark[out] = 1, stack.push_back(out);
    }
  }
}

void backward(const Design &design, std::vector<char> &mark) {
  std::vector<int> stack;
  for (size_t n = 0; n < mark.size(); n++)
    if (mark[n]) stack.push_back((int)n);
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    int driver = design.nets[net].driver;
    if (driver < 0 || !combinational(design.type_of(driver).kind)) continue;
    for (int in : design.gates[driver].in)
      if (in >= 0 && !mark[in]) mark[in] = 1, stack.push_back(in);
  }
}

}  // namespace

// ANALYSIS
// The constants come from one three-valued run with only test_mode, clk_link and spi_sclk
// set and every other input and every flop unknown, so a constant holds in every pattern.
Analysis analyse(const Design &design, const Simulator &simulator) {
  Analysis analysis;
  Block block;
  block.count = 1;
  block.valid = 1;
  block.port_q.assign(design.nets.size(), X);
  block.load.assign(simulator.scan.size(), X);
  auto fix = [&](const std::string &name, int value) {
    int net = design.net(name);
    if (net >= 0) block.port_q[net] = v_const(value);
  };
  fix("test_mode", 1);
  fix("clk_link", 0);
  fix("spi_sclk", 0);
  fix("<zero>", 0);
  fix("<one>", 1);
  block.port_e = block.port_q;
  Good good;
  simulator.good(block, good);
  analysis.constant.resize(design.nets.size());
  for (size_t n = 0; n < design.nets.size(); n++) analysis.constant[n] = constant_of(good.q[n], good.e[n]);

  observability(design, simulator, analysis.constant, 0, analysis.observed, analysis.pin_observed);
  observability(design, simulator, analysis.constant, 1, analysis.observed_open, analysis.pin_observed_open);
  observability(design, simulator, analysis.constant, 2, analysis.observed_any, analysis.pin_observed_any);

  analysis.functional_clock.assign(design.nets.size(), 0);
  std::vector<int> clocks;
  for (const char *name : {"clk_link", "spi_sclk"})
    if (design.net(name) >= 0) clocks.push_back(design.net(name));
  forward(design, analysis.functional_clock, clocks);

  analysis.reset_pin.assign(design.nets.size(), 0);
  for (auto &gate : design.gates) {
    const CellType &type = design.types[gate.type];
    for (size_t p = 0; p < gate.in.size(); p++)
      if (gate.in[p] >= 0 && type.inputs[p] == "RESET_B") analysis.reset_pin[gate.in[p]] = 1;
  }
  backward(design, analysis.reset_pin);

  // SRAM PINS
  // A macro is on when one of its memory enables is free in test mode. On such a macro a pin
  // is unused when the model ignores it (the delay selects), when it belongs to a BIST port
  // whose BIST enable is constant 0, when it is write data or mask of a port whose write enable
  // is constant 0, or when it is a read enable of a side whose read data has no load.
  analysis.memory_on.assign(design.gates.size(), 0);
  analysis.unused_pin.assign(design.gates.size(), {});
  for (size_t g = 0; g < design.gates.size(); g++) {
    const Gate &gate = design.gates[g];
    const CellType &type = design.types[gate.type];
    if (type.kind != Kind::Sram) continue;
    auto pin_net = [&](const std::string &name) {
      auto it = std::find(type.inputs.begin(), type.inputs.end(), name);
      return it == type.inputs.end() ? -2 : gate.in[it - type.inputs.begin()];
    };
    for (const char *name : {"A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN"}) {
      int net = pin_net(name);
      if (net == -1 || (net >= 0 && analysis.constant[net] != 0)) analysis.memory_on[g] = 1;
    }
    std::map<std::string, bool> side_loaded = {{"A_", false}, {"B_", false}};
    for (size_t o = 0; o < gate.out.size(); o++) {
      int net = gate.out[o];
      bool loaded = net >= 0 && (!design.nets[net].loads.empty() || simulator.is_output[net]);
      if (loaded) side_loaded[type.outputs[o].substr(0, 2)] = true;
    }
    analysis.unused_pin[g].assign(type.inputs.size(), !analysis.memory_on[g]);
    if (!analysis.memory_on[g]) continue;
    for (size_t p = 0; p < type.inputs.size(); p++) {
      const std::string &name = type.inputs[p];
      std::string port = name.substr(0, name.compare(0, 7, "A_BIST_") == 0 || name.compare(0, 7, "B_BIST_") == 0 ? 7 : 2);
      std::string function = name.substr(port.size());
      if (function == "DLY") analysis.unused_pin[g][p] = 1;
      if (port.size() == 7 && function != "EN") {
        int select = pin_net(port + "EN");
        if (select >= 0 && analysis.constant[select] == 0) analysis.unused_pin[g][p] = 1;
      }
      if (function.compare(0, 3, "DIN") == 0 || function.compare(0, 2, "BM") == 0) {
        int enable = pin_net(port + "WEN");
        if (enable >= 0 && analysis.constant[enable] == 0) analysis.unused_pin[g][p] = 1;
      }
      if (function == "REN" && !side_loaded[port.substr(0, 2)]) analysis.unused_pin[g][p] = 1;
    }
  }

  analysis.feeds_sram.assign(design.nets.size(), 0);
  analysis.feeds_sram_off.assign(design.nets.size(), 0);
  analysis.feeds_used_sram.assign(design.nets.size(), 0);
  for (size_t g = 0; g < design.gates.size(); g++) {
    const Gate &gate = design.gates[g];
    if (design.types[gate.type].kind != Kind::Sram) continue;
    for (size_t p = 0; p < gate.in.size(); p++) {
      if (gate.in[p] < 0) continue;
      analysis.feeds_sram[gate.in[p]] = 1;
      if (!analysis.memory_on[g]) analysis.feeds_sram_off[gate.in[p]] = 1;
      else if (!analysis.unused_pin[g][p]) analysis.feeds_used_sram[gate.in[p]] = 1;
    }
  }
  backward(design, analysis.feeds_sram);
  backward(design, analysis.feeds_sram_off);
  backward(design, analysis.feeds_used_sram);

  analysis.always_unknown.assign(design.nets.size(), 0);
  std::vector<int> stack;
  for (size_t g = 0; g < design.gates.size(); g++) {
    const Gate &gate = design.gates[g];
    if (design.types[gate.type].kind != Kind::Sram || analysis.memory_on[g]) continue;
    for (int net : gate.out)
      if (net >= 0 && !analysis.always_unknown[net]) analysis.always_unknown[net] = 1, stack.push_back(net);
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    for (auto &load : design.nets[net].loads) {
      const Gate &gate = design.gates[load.first];
      if (!combinational(design.types[gate.type].kind) || gate.in.size() != 1) continue;
      for (int out : gate.out)
        if (out >= 0 && !analysis.always_unknown[out]) analysis.always_unknown[out] = 1, stack.push_back(out);
    }
  }
  return analysis;
}

Analysis memories_off(const Design &design, Analysis analysis) {
  for (size_t g = 0; g < design.gates.size(); g++) {
    if (design.type_of((int)g).kind != Kind::Sram) continue;
    analysis.memory_on[g] = 0;
    std::fill(analysis.unused_pin[g].begin(), analysis.unused_pin[g].end(), 1);
  }
  std::fill(analysis.feeds_used_sram.begin(), analysis.feeds_used_sram.end(), 0);
  analysis.feeds_sram_off = analysis.feeds_sram;
  analysis.always_unknown.assign(design.nets.size(), 0);
  std::vector<int> stack;
  for (auto &gate : design.gates)
    if (design.types[gate.type].kind == Kind::Sram)
      for (int net : gate.out)
        if (net >= 0 && !analysis.always_unknown[net]) analysis.always_unknown[net] = 1, stack.push_back(net);
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    for (auto &load : design.nets[net].loads) {
      const Gate &gate = design.gates[load.first];
      if (!combinational(design.types[gate.type].kind) || gate.in.size() != 1) continue;
      for (int out : gate.out)
        if (out >= 0 && !analysis.always_unknown[out]) analysis.always_unknown[out] = 1, stack.push_back(out);
    }
  }
  return analysis;
}

// CLASSES
// Each class rests on a check of the fault's own site; a name alone never places a fault.
std::string untestable_class(const Design &design, const Analysis &analysis, const Fault &fault) {
  const Gate &gate = design.gates[fault.gate];
  const CellType &type = design.types[gate.type];
  if (type.kind == Kind::Sink) return "antenna diodes";
  bool spare = !gate.out.empty();
  for (int net : gate.out)
    if (net >= 0 && (!design.nets[net].loads.empty() || analysis.observed_any[net])) spare = false;
  if (spare) return "spare cells";
  if (type.kind == Kind::Sram) {
    if (!analysis.memory_on[fault.gate]) return "SRAM macro pins";
    if (fault.output) {
      int net = gate.out[fault.pin];
      return net < 0 || design.nets[net].loads.empty() ? "SRAM read data without a load" : "";
    }
    int net = gate.in[fault.pin];
    if (net >= 0 && analysis.constant[net] == fault.value) return "SRAM pins stuck at their tie value";
    const std::string &name = type.inputs[fault.pin];
    if (name == "A_DLY" || name == "B_DLY") return "SRAM delay selects";
    if (analysis.unused_pin[fault.gate][fault.pin]) return "SRAM pins that no access uses";
    return "";
  }
  int net = fault.output ? gate.out[fault.pin] : gate.in[fault.pin];
  if (fault.output && (net < 0 || !analysis.observed_any[net])) {
    if (net < 0 || design.nets[net].loads.empty()) return "unconnected output pins";
  }
  if (net < 0) return "";
  // Three-valued logic is monotone: an output that is known with an unknown input is the
  // same for either value of that input, so a fault on an always unknown net never shows.
  if (analysis.always_unknown[net]) return "SRAM read data unknown in test mode";
  if (type.kind == Kind::ScanFlop && !fault.output && type.inputs[fault.pin] == "SCE" &&
      gate.in[0] >= 0 && analysis.always_unknown[gate.in[0]])
    return "SRAM read data unknown in test mode";
  int constant = analysis.constant[net];
  bool observed = fault.output ? analysis.observed[net] : analysis.pin_observed[fault.gate][fault.pin];
  if (analysis.functional_clock[net] && ((!observed && !analysis.feeds_used_sram[net]) || constant == fault.value))
    return "unselected functional clocks";
  if (constant >= 0 && constant == fault.value) {
    if (analysis.reset_pin[net] && constant == 1) return "reset pins held inactive";
    if (is_tie(design, fault.gate) || (design.nets[net].driver >= 0 && is_tie(design, design.nets[net].driver)))
      return "tie cells stuck at their own value";
    return "stuck at a test-mode constant";
  }
  if (observed) return "";
  // A memory pattern can observe a net that reaches a used pin of a macro that is on.
  if (analysis.feeds_used_sram[net]) return "";
  bool any = fault.output ? analysis.observed_any[net] : analysis.pin_observed_any[fault.gate][fault.pin];
  if (!any && analysis.feeds_sram[net])
    return analysis.feeds_sram_off[net] ? "logic feeding only SRAM inputs" : "logic feeding only unused SRAM pins";
  if (!any) return "no path to an observed point";
  bool open = fault.output ? analysis.observed_open[net] : analysis.pin_observed_open[fault.gate][fault.pin];
  if (open) return "clock-gate enables masked by the test enable";
  return "blocked by a test-mode constant";
}

namespace {

const std::map<std::string, std::string> arguments = {
    {"SRAM read data unknown in test mode",
     "the site is SRAM read data through buffers and inverters only, or the scan enable of a flop whose D is such "
     "data, so the good or the faulty machine is unknown wherever the fault could show"},
    {"antenna diodes", "sg13g2_antennanp has one input and no output, so nothing can observe it"},
    {"spare cells", "no output of the cell has a load or reaches a port, so no fault on it can be observed"},
    {"SRAM macro pins",
     "every memory enable (A_MEN, B_MEN, A_BIST_MEN, B_BIST_MEN) of the macro is a test-mode constant 0, so its "
     "inputs are never used and its read data is unknown"},
    {"unconnected output pins", "the output pin has no net or a net without loads"},
    {"tie cells stuck at their own value", "the net is driven by a tie cell and never takes the other value"},
    {"reset pins held inactive",
     "the net drives RESET_B pins and is a test-mode constant 1 (flops without a reset, tied high), so "
     "stuck-at-1 changes nothing; the reset tree from rst_n is pulsed by the reset patterns and graded"},
    {"stuck at a test-mode constant",
     "with test_mode 1 and clk_link, spi_sclk 0 the net is constant for every other input and state, and the "
     "fault holds it at that value"},
    {"unselected functional clocks",
     "the site lies in the fan-out of clk_link or spi_sclk, held at 0, and is stuck at 0 or cut from every "
     "observed point by a test-mode constant (the clock muxes select clk_core)"},
    {"logic feeding only SRAM inputs",
     "every structural path from the site ends at SRAM macro inputs, some of them on a macro whose memory enables are "
     "all test-mode constant 0"},
    {"logic feeding only unused SRAM pins",
     "every structural path from the site ends at SRAM pins that no access uses (see SRAM pins that no access uses)"},
    {"SRAM read data without a load", "the macro's output pin has no net or a net without loads (port A's read data)"},
    {"SRAM pins stuck at their tie value",
     "the pin's net is a test-mode constant (a tie cell) and the fault holds it at that value"},
    {"SRAM pins that no access uses",
     "the pin belongs to a BIST port whose BIST enable is a test-mode constant 0, so the macro never selects it, or "
     "it is write data or mask of a port whose write enable is constant 0, or the read enable of a side whose read "
     "data has no load"},
    {"SRAM delay selects",
     "A_DLY and B_DLY set the macro's internal timing only; the simulation model ignores them and no stuck-at "
     "pattern can see them"},
    {"no path to an observed point", "no structural path leads from the site to a port or a scan flop"},
    {"clock-gate enables masked by the test enable",
     "every path from the site passes a clock gate's GATE while its SCE is a test-mode constant 1, so "
     "GATE | SCE is 1 (the 1.3 netlist drives SCE from test_mode)"},
    {"blocked by a test-mode constant",
     "every path from the site to a port or scan flop is cut by a side input that is a test-mode constant"},
};

// Wilson score interval at 95%.
std::pair<double, double> wilson(double hits, double trials) {
  if (trials <= 0) return {0, 0};
  const double z = 1.959964;
  double p = hits / trials;
  double denominator = 1 + z * z / trials;
  double centre = (p + z * z / (2 * trials)) / denominator;
  double half = z * std::sqrt(p * (1 - p) / trials + z * z / (4 * trials * trials)) / denominator;
  return {std::max(0.0, centre - half), std::min(1.0, centre + half)};
}

std::string fault_name(const Design &design, const Fault &fault) {
  const Gate &gate = design.gates[fault.gate];
  const CellType &type = design.types[gate.type];
  const std::string &pin = fault.output ? type.outputs[fault.pin] : type.inputs[fault.pin];
  return gate.name + "/" + pin + " (" + type.name + ") stuck-at-" + std::to_string(fault.value);
}

}  // namespace

// REPORT
bool write_grade(const std::string &path, const Design &design, const FaultList &list,
                 const std::vector<int> &kind_of, const Analysis &analysis, const GradeSummary &summary) {
  size_t sampled = list.faults.size();
  size_t by_kind[kKinds] = {0, 0, 0, 0, 0};
  std::map<std::string, size_t> classes;
  std::vector<std::string> contradictions, open_faults;
  std::map<std::string, size_t> open_by_cell;
  std::string listed;
  for (size_t i = 0; i < sampled; i++) {
    const Fault &fault = list.faults[i];
    std::string name = untestable_class(design, analysis, fault);
    if (kind_of[i] >= 0) {
      by_kind[kind_of[i]]++;
      if (!name.empty()) contradictions.push_back(fault_name(design, fault) + " detected but classed as " + name);
      continue;
    }
    if (!name.empty()) {
      classes[name]++;
      listed += name + "\t" + fault_name(design, fault) + "\n";
    } else {
      open_faults.push_back(fault_name(design, fault));
      const CellType &type = design.type_of(fault.gate);
      open_by_cell[type.name + "/" + (fault.output ? type.outputs[fault.pin] : type.inputs[fault.pin])]++;
    }
  }
  size_t detected = by_kind[0] + by_kind[1] + by_kind[2] + by_kind[3] + by_kind[4];
  size_t untestable = 0;
  for (auto &item : classes) untestable += item.second;
  auto fault_interval = wilson((double)detected, (double)sampled);
  auto test_interval = wilson((double)detected, (double)(sampled - untestable));
  double fault_coverage = sampled ? 100.0 * detected / sampled : 0;
  double test_coverage = sampled > untestable ? 100.0 * detected / (sampled - untestable) : 0;
  bool pass = sampled > 0 && contradictions.empty() && fault_coverage >= summary.target;
  int total_patterns = summary.pattern_count[0] + summary.pattern_count[1] + summary.pattern_count[2] +
                       summary.pattern_count[3] + summary.pattern_count[4];

  char line[512];
  std::string text;
  auto add = [&](const char *format, auto... values) {
    std::snprintf(line, sizeof line, format, values...);
    text += line;
  };
  add("# Written by scripts/scan_patterns (make scan-patterns).\n");
  add("netlist %s\n", summary.netlist.c_str());
  add("patterns %s: %d (%d capture, %d reset, %d cs_reset, %d memory, %d chain test), %zu bytes\n",
      summary.patterns_path.c_str(), total_patterns, summary.pattern_count[CAPTURE], summary.pattern_count[RESET],
      summary.pattern_count[CS_RESET], summary.pattern_count[MEMORY], summary.pattern_count[SHIFT],
      summary.pattern_bytes);
  add("\nfaults\n");
  add("  population     %8zu  stuck-at 0 and 1 on every signal pin\n", list.population);
  add("  sampled        %8zu  seed %llu\n", sampled, (unsigned long long)summary.seed);
  add("  detected       %8zu\n", detected);
  add("    chain test   %8zu\n", by_kind[SHIFT]);
  add("    reset        %8zu  (rst_n %zu, spi_cs_n %zu)\n", by_kind[RESET] + by_kind[CS_RESET], by_kind[RESET],
      by_kind[CS_RESET]);
  add("    capture      %8zu\n", by_kind[CAPTURE]);
  add("    memory       %8zu\n", by_kind[MEMORY]);
  add("  undetected     %8zu\n", sampled - detected);
  add("    untestable   %8zu\n", untestable);
  add("    not proved   %8zu\n", sampled - detected - untestable);
  add("\nuntestable classes\n");
  for (auto &item : arguments) {
    auto found = classes.find(item.first);
    add("  %-46s %6zu  %s\n", item.first.c_str(), found == classes.end() ? (size_t)0 : found->second,
        item.second.c_str());
  }
  if (summary.pattern_count[MEMORY]) {
    add("\nmemory patterns\n");
    add("  faulty machines simulated %zu, of which %zu start with unknown words, as their fault may change what "
        "the BIST leaves, and %zu may write a macro while the chains shift, so their words are unknown after every "
        "load\n", summary.memory.simulated, summary.memory.unknown_after_bist, summary.memory.written_in_shift);
    add("\ndetected by memory patterns, by the class that they take with every memory enable held off\n");
    for (auto &item : summary.memory_by_class) add("  %-46s %6zu\n", item.first.c_str(), item.second);
  }
  add("\ncoverage\n");
  add("  fault coverage %6.2f%%  95%% interval %.2f%% to %.2f%%  (detected / sampled)\n", fault_coverage,
      100 * fault_interval.first, 100 * fault_interval.second);
  add("  test coverage  %6.2f%%  95%% interval %.2f%% to %.2f%%  (detected / (sampled - untestable))\n",
      test_coverage, 100 * test_interval.first, 100 * test_interval.second);
  add("  target         %6.2f%%  fault coverage\n", summary.target);
  if (!contradictions.empty()) {
    add("\ndetected faults that a class calls untestable: %zu\n", contradictions.size());
    for (size_t i = 0; i < std::min<size_t>(contradictions.size(), 20); i++)
      add("  %s\n", contradictions[i].c_str());
  }
  add("\nundetected and not proved, by cell and pin\n");
  std::vector<std::pair<size_t, std::string>> ranked;
  for (auto &item : open_by_cell) ranked.push_back({item.second, item.first});
  std::sort(ranked.rbegin(), ranked.rend());
  for (size_t i = 0; i < std::min<size_t>(ranked.size(), 25); i++)
    add("  %6zu  %s\n", ranked[i].first, ranked[i].second.c_str());
  add("\nundetected and not proved, all %zu\n", open_faults.size());
  for (auto &name : open_faults) add("  %s\n", name.c_str());
  add("\nscan grade: %s, fault coverage %.2f%% (%.2f to %.2f) of %zu sampled faults, test coverage %.2f%%, "
      "target %.1f%%, %d patterns, on %s\n",
      pass ? "PASS" : "FAIL", fault_coverage, 100 * fault_interval.first, 100 * fault_interval.second, sampled,
      test_coverage, summary.target, total_patterns, summary.netlist.c_str());

  std::ofstream file(path);
  if (!file) throw Error("cannot write " + path);
  file << text;
  if (!summary.class_list.empty()) {
    std::ofstream classed(summary.class_list);
    classed << listed;
    if (!classed) throw Error("cannot write " + summary.class_list);
  }
  std::fputs(text.substr(text.rfind("scan grade:")).c_str(), stdout);
  return pass;
}
