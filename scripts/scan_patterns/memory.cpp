#include <algorithm>
#include <array>
#include <thread>

#include "memory.h"

const char *const port_prefix[kPorts] = {"A_", "A_BIST_", "B_", "B_BIST_"};

namespace {

const V X{0, 0};

V mux(V select, V low, V high) {
  return v_select(select.one, high, v_select(select.zero, low, v_merge(low, high)));
}

V force(V value, uint64_t zero, uint64_t one) {
  uint64_t held = zero | one;
  return {(value.zero & ~held) | zero, (value.one & ~held) | one};
}

int bit_of(V value, int machine) {
  uint64_t mask = 1ull << machine;
  return (value.zero & mask) ? 0 : (value.one & mask) ? 1 : 2;
}

void set_bit(V &value, int machine, int bit) {
  uint64_t mask = 1ull << machine;
  value.zero &= ~mask;
  value.one &= ~mask;
  if (bit == 0) value.zero |= mask;
  else if (bit == 1) value.one |= mask;
}

V broadcast(uint8_t bit) { return bit == 0 ? v_const(0) : bit == 1 ? v_const(1) : X; }

}  // namespace

// MACROS
std::vector<Macro> find_macros(const Design &design, const Simulator &simulator, const std::vector<char> &memory_on) {
  std::vector<Macro> macros;
  for (int g = 0; g < (int)design.gates.size(); g++) {
    const CellType &type = design.type_of(g);
    if (type.kind != Kind::Sram) continue;
    auto input = [&](const std::string &name) {
      auto it = std::find(type.inputs.begin(), type.inputs.end(), name);
      return it == type.inputs.end() ? -1 : (int)(it - type.inputs.begin());
    };
    auto output = [&](const std::string &name) {
      auto it = std::find(type.outputs.begin(), type.outputs.end(), name);
      return it == type.outputs.end() ? -1 : (int)(it - type.outputs.begin());
    };
    auto bit = [](const char *name, int i) { return std::string(name) + "[" + std::to_string(i) + "]"; };
    Macro macro;
    macro.gate = g;
    macro.on = memory_on[g];
    for (int p = 0; p < kPorts; p++) {
      std::string prefix = port_prefix[p];
      macro.clock[p] = input(prefix + "CLK");
      macro.enable[p] = input(prefix + "MEN");
      macro.write[p] = input(prefix + "WEN");
      macro.read[p] = input(prefix + "REN");
      for (int i = 0; i < kAddressBits; i++) macro.address[p][i] = input(bit((prefix + "ADDR").c_str(), i));
      for (int i = 0; i < kDataBits; i++) {
        macro.data[p][i] = input(bit((prefix + "DIN").c_str(), i));
        macro.mask[p][i] = input(bit((prefix + "BM").c_str(), i));
      }
    }
    macro.bist_enable[0] = input("A_BIST_EN");
    macro.bist_enable[1] = input("B_BIST_EN");
    for (int i = 0; i < kDataBits; i++) {
      macro.dout[0][i] = output(bit("A_DOUT", i));
      macro.dout[1][i] = output(bit("B_DOUT", i));
    }
    bool complete = macro.clock[0] >= 0 && macro.enable[0] >= 0 && macro.write[0] >= 0 && macro.clock[2] >= 0 &&
                    macro.enable[2] >= 0 && macro.read[2] >= 0 && input(bit("A_ADDR", kAddressBits)) < 0 &&
                    output(bit("B_DOUT", kDataBits)) < 0;
    for (int i = 0; i < kAddressBits; i++) complete &= macro.address[0][i] >= 0 && macro.address[2][i] >= 0;
    for (int i = 0; i < kDataBits; i++) complete &= macro.data[0][i] >= 0 && macro.dout[1][i] >= 0;
    if (!complete) throw Error("macro " + design.gates[g].name + " of " + type.name + " lacks the pins of its model");

    // Read-data registers: scan flops whose D is B_DOUT through buffers and inverters.
    std::vector<int> stack;
    for (int i = 0; i < kDataBits; i++)
      if (design.gates[g].out[macro.dout[1][i]] >= 0) stack.push_back(design.gates[g].out[macro.dout[1][i]]);
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      for (auto &load : design.nets[net].loads) {
        const Gate &next = design.gates[load.first];
        Kind kind = design.type_of(load.first).kind;
        if (kind == Kind::ScanFlop && load.second == 0 && simulator.scan_index[load.first] >= 0)
          macro.capture_flops.push_back(load.first);
        else if (combinational(kind) && next.in.size() == 1 && next.out[0] >= 0)
          stack.push_back(next.out[0]);
      }
    }
    std::sort(macro.capture_flops.begin(), macro.capture_flops.end());
    macro.capture_flops.erase(std::unique(macro.capture_flops.begin(), macro.capture_flops.end()),
                              macro.capture_flops.end());
    macros.push_back(macro);
  }
  return macros;
}

// MACHINES
struct MemorySimulator::Machines {
  int count = 1;
  uint64_t valid = 1;
  std::vector<std::vector<Injection>> injections;
  std::vector<int> injection_of;  // by gate
  std::vector<V> q, e;            // by net
  std::vector<V> state;           // by scan index
  std::vector<std::vector<V>> contents;  // by macro, word * 32 + bit
  std::vector<std::array<std::array<V, kDataBits>, 2>> dout;
  std::vector<std::vector<char>> written;  // by macro and word: the good machine wrote it in this pattern
  std::vector<std::vector<char>> spoiled;  // by macro and word: the good machine may have written it unknown
  std::vector<uint64_t> unknown_start;     // by macro: machines that the BIST may not leave at zero
  std::vector<uint64_t> shift_writes;      // by macro: machines that may write while the chains shift
  std::vector<V> outputs;

  void inject(int gate, const Injection &injection) {
    if (injection_of[gate] < 0) {
      injection_of[gate] = (int)injections.size();
      injections.emplace_back();
    }
    injections[injection_of[gate]].push_back(injection);
  }
};

MemorySimulator::MemorySimulator(const Design &design_, const Simulator &simulator_, const std::vector<Macro> &macros_,
                                 const std::vector<int> &input_nets_, const std::vector<std::pair<int, int>> &held_)
    : design(design_), simulator(simulator_), macros(macros_), input_nets(input_nets_), held(held_) {
  clock_net = design.net("clk_core");
  enable_net = design.net("scan_en");
  if (clock_net < 0 || enable_net < 0) throw Error("the netlist has no clk_core or scan_en");
  macro_of.assign(design.gates.size(), -1);
  for (size_t m = 0; m < macros.size(); m++) macro_of[macros[m].gate] = (int)m;

  // BIST CONE
  // Everything that drives a BIST pin, through registers too, can change the words that the
  // BIST run leaves. Macro outputs stop the search: the BIST compares read data but never
  // writes it back.
  bist_cone.assign(macros.size(), {});
  for (size_t m = 0; m < macros.size(); m++) {
    std::vector<char> &cone = bist_cone[m];
    cone.assign(design.gates.size(), 0);
    std::vector<char> seen(design.nets.size(), 0);
    std::vector<int> stack;
    const Gate &gate = design.gates[macros[m].gate];
    auto seed = [&](int pin) {
      if (pin >= 0 && gate.in[pin] >= 0 && !seen[gate.in[pin]]) seen[gate.in[pin]] = 1, stack.push_back(gate.in[pin]);
    };
    for (int p : {1, 3}) {
      seed(macros[m].clock[p]), seed(macros[m].enable[p]), seed(macros[m].write[p]), seed(macros[m].read[p]);
      for (int i = 0; i < kAddressBits; i++) seed(macros[m].address[p][i]);
      for (int i = 0; i < kDataBits; i++) seed(macros[m].data[p][i]), seed(macros[m].mask[p][i]);
    }
    seed(macros[m].bist_enable[0]), seed(macros[m].bist_enable[1]);
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      int driver = design.nets[net].driver;
      if (driver < 0 || design.type_of(driver).kind == Kind::Sram || cone[driver]) continue;
      cone[driver] = 1;
      for (int in : design.gates[driver].in)
        if (in >= 0 && !seen[in]) seen[in] = 1, stack.push_back(in);
    }
  }
}

// ONE EDGE
// With shift set, the frame is a shift edge from unknown state and inputs, and only records
// which machines may write a macro; otherwise it is a capture edge of the pattern.
void MemorySimulator::frame(Machines &machines, const Pattern *pattern, bool shift, bool strobe,
                            std::vector<MacroTrace> *trace) const {
  std::vector<V> &q = machines.q, &e = machines.e;
  const std::vector<Gate> &gates = design.gates;
  q.assign(design.nets.size(), X);
  for (auto &item : held) q[item.first] = v_const(item.second);
  q[clock_net] = v_const(0);
  q[enable_net] = v_const(shift ? 1 : 0);
  if (!shift)
    for (size_t i = 0; i < input_nets.size(); i++) q[input_nets[i]] = broadcast(pattern->inputs[i]);

  auto injected = [&](int g, int pin, bool output, V value) {
    int slot = machines.injection_of[g];
    if (slot < 0) return value;
    for (auto &injection : machines.injections[slot])
      if (injection.pin == pin && injection.output == output) value = force(value, injection.zero, injection.one);
    return value;
  };

  // SOURCES
  for (size_t i = 0; i < simulator.scan.size(); i++) {
    int g = simulator.scan[i], net = gates[g].out[0];
    if (net >= 0) q[net] = injected(g, 0, true, shift ? X : machines.state[i]);
  }
  for (int g = 0; g < (int)gates.size(); g++) {
    Kind kind = design.type_of(g).kind;
    if (kind != Kind::Flop && kind != Kind::Sram) continue;
    int m = macro_of[g];
    for (size_t o = 0; o < gates[g].out.size(); o++) {
      int net = gates[g].out[o];
      if (net < 0) continue;
      V value = X;
      if (m >= 0 && !shift) {
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < kDataBits; i++)
            if (macros[m].dout[s][i] == (int)o) value = machines.dout[m][s][i];
      }
      q[net] = injected(g, (int)o, true, value);
    }
  }

  // PHASES
  V in_q[512], in_e[512];
  for (int g : design.order) {
    const Gate &gate = gates[g];
    for (size_t p = 0; p < gate.in.size(); p++)
      in_q[p] = injected(g, (int)p, false, gate.in[p] < 0 ? X : q[gate.in[p]]);
    for (size_t o = 0; o < gate.out.size(); o++)
      if (gate.out[o] >= 0)
        q[gate.out[o]] = injected(g, (int)o, true, evaluate_output(design, g, (int)o, 0, in_q, in_q));
  }
  e = q;
  e[clock_net] = v_const(1);
  for (int g : design.order) {
    const Gate &gate = gates[g];
    if (!gate.cone) continue;
    for (size_t p = 0; p < gate.in.size(); p++) {
      in_q[p] = injected(g, (int)p, false, gate.in[p] < 0 ? X : q[gate.in[p]]);
      in_e[p] = injected(g, (int)p, false, gate.in[p] < 0 ? X : e[gate.in[p]]);
    }
    for (size_t o = 0; o < gate.out.size(); o++)
      if (gate.out[o] >= 0)
        e[gate.out[o]] = injected(g, (int)o, true, evaluate_output(design, g, (int)o, 1, in_q, in_e));
  }
  if (strobe) {
    machines.outputs.resize(design.output_ports.size());
    for (size_t o = 0; o < design.output_ports.size(); o++) machines.outputs[o] = q[design.net(design.output_ports[o])];
  }

  // REGISTERS
  if (!shift) {
    for (size_t i = 0; i < simulator.scan.size(); i++) {
      int g = simulator.scan[i];
      const Gate &gate = gates[g];
      for (size_t p = 0; p < gate.in.size(); p++) {
        in_q[p] = injected(g, (int)p, false, gate.in[p] < 0 ? X : q[gate.in[p]]);
        in_e[p] = injected(g, (int)p, false, gate.in[p] < 0 ? X : e[gate.in[p]]);
      }
      machines.state[i] = flop_next(design, g, machines.state[i], in_q, in_e);
    }
  }

  // MACROS
  // As the kit's model at a rising clock: the BIST enable chooses the port's pins, a write
  // needs MEN and WEN, a read MEN and REN, the mask selects the bits written, and the read data
  // holds until the next read. The model skips a write whose enable or address is unknown, but
  // silicon writes some word, so every word that such a write may reach goes unknown in every
  // bit that the mask may enable. Where one port may write the word that the other reads at the
  // same edge, the read data and the word go unknown.
  for (size_t m = 0; m < macros.size(); m++) {
    const Macro &macro = macros[m];
    int g = macro.gate;
    const Gate &gate = gates[g];
    auto pin = [&](int index, int phase) {
      if (index < 0 || gate.in[index] < 0) return injected(g, index, false, X);
      return injected(g, index, false, phase ? e[gate.in[index]] : q[gate.in[index]]);
    };
    struct Side {
      uint64_t maybe_write, sure_write, maybe_read, sure_read;
      V write, address[kAddressBits], data[kDataBits], mask[kDataBits];
    } side[2];
    for (int s = 0; s < 2; s++) {
      int f = 2 * s, b = 2 * s + 1;
      V select_q = pin(macro.bist_enable[s], 0), select_e = pin(macro.bist_enable[s], 1);
      auto chosen = [&](int functional, int bist) { return mux(select_q, pin(functional, 0), pin(bist, 0)); };
      V clock_q = chosen(macro.clock[f], macro.clock[b]);
      V clock_e = mux(select_e, pin(macro.clock[f], 1), pin(macro.clock[b], 1));
      uint64_t edge = clock_q.zero & clock_e.one, maybe_edge = ~(clock_q.one | clock_e.zero);
      V enable = chosen(macro.enable[f], macro.enable[b]);
      V write = chosen(macro.write[f], macro.write[b]);
      V read = chosen(macro.read[f], macro.read[b]);
      Side &port = side[s];
      port.maybe_write = maybe_edge & ~enable.zero & ~write.zero & machines.valid;
      port.sure_write = edge & enable.one & write.one;
      port.maybe_read = maybe_edge & ~enable.zero & ~read.zero & machines.valid;
      port.sure_read = edge & enable.one & read.one;
      port.write = write;
      for (int i = 0; i < kAddressBits; i++) port.address[i] = chosen(macro.address[f][i], macro.address[b][i]);
      for (int i = 0; i < kDataBits; i++) {
        port.data[i] = chosen(macro.data[f][i], macro.data[b][i]);
        port.mask[i] = chosen(macro.mask[f][i], macro.mask[b][i]);
      }
    }
    if (shift) {
      machines.shift_writes[m] |= side[0].maybe_write | side[1].maybe_write;
      continue;
    }
    std::vector<V> &words = machines.contents[m];
    auto address_of = [&](const Side &port, int machine, int &known) {
      int value = 0;
      known = 0;
      for (int i = 0; i < kAddressBits; i++) {
        int bit = bit_of(port.address[i], machine);
        if (bit < 2) known |= 1 << i, value |= bit << i;
      }
      return value;
    };
    auto merged = [&](const Side &port, int machine, int word, int i) {
      int old = bit_of(words[word * kDataBits + i], machine);
      int mask = bit_of(port.mask[i], machine), data = bit_of(port.data[i], machine);
      int value = mask == 0 ? old : mask == 1 ? data : (old == data ? old : 2);
      return value;
    };
    uint64_t active = side[0].maybe_write | side[0].maybe_read | side[1].maybe_write | side[1].maybe_read;
    for (int machine = 0; machine < machines.count; machine++) {
      if (!(active >> machine & 1)) continue;
      int known[2], address[2];
      for (int s = 0; s < 2; s++) address[s] = address_of(side[s], machine, known[s]);
      auto may_meet = [&]() {
        return ((address[0] ^ address[1]) & known[0] & known[1]) == 0;
      };

      // Reads see the words as they were before this edge.
      std::array<int, kDataBits> read_data[2];
      bool reading[2] = {false, false};
      for (int s = 0; s < 2; s++) {
        const Side &port = side[s];
        if (!(port.maybe_read >> machine & 1)) continue;
        reading[s] = true;
        read_data[s].fill(2);
        bool sure = (port.sure_read >> machine & 1) && known[s] == kWords - 1;
        bool collision = (side[1 - s].maybe_write >> machine & 1) && may_meet();
        if (trace && machine == 0)
          for (int word = 0; word < kWords; word++)
            if ((word & known[s]) == (address[s] & known[s]) && machines.spoiled[m][word]) (*trace)[m].read_unknown = true;
        int write = bit_of(port.write, machine);
        if (!sure || collision || write == 2) continue;
        int word = address[s];
        bool own = machine != 0 || machines.written[m][word];
        for (int i = 0; i < kDataBits; i++) {
          if (write == 0) read_data[s][i] = own ? bit_of(words[word * kDataBits + i], machine) : 2;
          else read_data[s][i] = own || bit_of(port.mask[i], machine) == 1 ? merged(port, machine, word, i) : 2;
        }
        if (trace && machine == 0 && s == 1 && own && word == (*trace)[m].written) {
          bool complete = true;
          for (int i = 0; i < kDataBits; i++) complete &= read_data[s][i] < 2;
          (*trace)[m].read_back |= complete;
        }
      }
      for (int s = 0; s < 2; s++)
        if (reading[s])
          for (int i = 0; i < kDataBits; i++) set_bit(machines.dout[m][s][i], machine, read_data[s][i]);

      // WRITES
      std::vector<char> touched;
      for (int s = 0; s < 2; s++) {
        const Side &port = side[s];
        if (!(port.maybe_write >> machine & 1)) continue;
        bool sure = (port.sure_write >> machine & 1) && known[s] == kWords - 1;
        bool collision = (side[1 - s].maybe_read >> machine & 1) && may_meet();
        if (touched.empty()) touched.assign(kWords, 0);
        for (int word = 0; word < kWords; word++) {
          if ((word & known[s]) != (address[s] & known[s])) continue;
          bool clean = sure && !collision && !touched[word];
          for (int i = 0; i < kDataBits; i++) {
            V &cell = words[word * kDataBits + i];
            if (clean) set_bit(cell, machine, merged(port, machine, word, i));
            else if (bit_of(port.mask[i], machine) != 0) set_bit(cell, machine, 2);
          }
          touched[word] = 1;
          if (machine == 0) {
            machines.written[m][word] = 1;
            if (!clean) machines.spoiled[m][word] = 1;
          }
        }
        if (trace && machine == 0 && s == 0 && sure && (*trace)[m].written < 0) (*trace)[m].written = address[s];
      }
    }
  }
}

// PATTERNS IN ORDER
void MemorySimulator::run(Machines &machines, const std::vector<Pattern> &patterns, std::vector<Pattern> *expected,
                          std::vector<std::vector<MacroTrace>> *traces, std::vector<int> *first) const {
  size_t flops = simulator.scan.size();
  machines.state.assign(flops, X);
  machines.contents.assign(macros.size(), std::vector<V>(kWords * kDataBits, v_const(0)));
  machines.dout.assign(macros.size(), {});
  machines.written.assign(macros.size(), std::vector<char>(kWords, 0));
  machines.spoiled.assign(macros.size(), std::vector<char>(kWords, 0));
  machines.shift_writes.assign(macros.size(), 0);
  for (size_t m = 0; m < macros.size(); m++)
    std::fill(machines.contents[m].begin(), machines.contents[m].end(), V{~machines.unknown_start[m], 0});
  frame(machines, nullptr, true, false, nullptr);

  for (size_t k = 0; k < patterns.size(); k++) {
    const Pattern &pattern = patterns[k];
    for (size_t m = 0; m < macros.size(); m++) {
      uint64_t lost = machines.shift_writes[m];
      if (lost)
        for (auto &cell : machines.contents[m]) cell.zero &= ~lost, cell.one &= ~lost;
      for (auto &side : machines.dout[m]) side.fill(X);
      std::fill(machines.written[m].begin(), machines.written[m].end(), 0);
    }
    for (size_t i = 0; i < flops; i++) machines.state[i] = broadcast(pattern.load[i]);
    std::vector<MacroTrace> trace(macros.size());
    for (int edge = 0; edge < pattern.edges; edge++)
      frame(machines, &pattern, false, edge == 0, traces ? &trace : nullptr);
    if (traces) traces->push_back(trace);

    uint64_t detected = 0;
    auto compare = [&](V value) {
      uint64_t zero = (value.zero & 1) ? ~0ull : 0, one = (value.one & 1) ? ~0ull : 0;
      detected |= (zero & value.one) | (one & value.zero);
    };
    for (size_t i = 0; i < flops; i++) {
      int g = simulator.scan[i];
      V value = machines.state[i];
      int slot = machines.injection_of.empty() ? -1 : machines.injection_of[g];
      if (slot >= 0)
        for (auto &injection : machines.injections[slot])
          if (injection.output && injection.pin == 0) value = force(value, injection.zero, injection.one);
      if (expected) (*expected)[k].unload[i] = (uint8_t)bit_of(value, 0);
      compare(value);
    }
    for (size_t o = 0; o < machines.outputs.size(); o++) {
      if (expected) (*expected)[k].outputs[o] = (uint8_t)bit_of(machines.outputs[o], 0);
      compare(machines.outputs[o]);
    }
    if (first) {
      detected &= machines.valid & ~1ull;
      for (int machine = 1; machine < machines.count; machine++)
        if ((detected >> machine & 1) && (*first)[machine] < 0) (*first)[machine] = (int)k;
      bool all = true;
      for (int machine = 1; machine < machines.count; machine++) all &= (*first)[machine] >= 0;
      if (all) break;
    }
  }
}

void MemorySimulator::expect(std::vector<Pattern> &patterns, std::vector<std::vector<MacroTrace>> *traces) const {
  Machines machines;
  machines.injection_of.assign(design.gates.size(), -1);
  machines.unknown_start.assign(macros.size(), 0);
  for (auto &pattern : patterns) {
    pattern.unload.assign(simulator.scan.size(), 2);
    pattern.outputs.assign(design.output_ports.size(), 2);
  }
  if (traces) traces->clear();
  std::vector<Pattern> copy = patterns;
  run(machines, copy, &patterns, traces, nullptr);
}

// FAULTY MACHINES
// Faults go 63 at a time, a group to a thread in turn, so the answer does not depend on the
// number of threads.
std::vector<int> MemorySimulator::detect(const std::vector<Fault> &faults, const std::vector<int> &which,
                                         const std::vector<Pattern> &patterns, int threads,
                                         MemoryStats *stats) const {
  std::vector<int> result(which.size(), -1);
  std::vector<char> after_bist(which.size(), 0), in_shift(which.size(), 0);
  if (patterns.empty() || which.empty()) return result;
  size_t groups = (which.size() + 62) / 63;
  std::vector<std::thread> workers;
  for (int t = 0; t < threads; t++) {
    workers.emplace_back([&, t]() {
      Machines machines;
      for (size_t group = t; group < groups; group += threads) {
        size_t begin = group * 63, end = std::min(which.size(), begin + 63);
        machines.count = (int)(end - begin) + 1;
        machines.valid = machines.count == 64 ? ~0ull : (1ull << machines.count) - 1;
        machines.injections.clear();
        machines.injection_of.assign(design.gates.size(), -1);
        machines.unknown_start.assign(macros.size(), 0);
        for (size_t k = begin; k < end; k++) {
          const Fault &fault = faults[which[k]];
          uint64_t bit = 1ull << (k - begin + 1);
          machines.inject(fault.gate, {fault.pin, fault.output, fault.value ? 0 : bit, fault.value ? bit : 0});
          for (size_t m = 0; m < macros.size(); m++) {
            bool bist_pin = false;
            if (fault.gate == macros[m].gate && !fault.output) {
              const std::string &name = design.type_of(fault.gate).inputs[fault.pin];
              bist_pin = name.find("BIST") != std::string::npos;
            }
            if (bist_cone[m][fault.gate] || bist_pin) machines.unknown_start[m] |= bit;
          }
        }
        std::vector<int> first(machines.count, -1);
        run(machines, patterns, nullptr, nullptr, &first);
        uint64_t start_unknown = 0, shift_write = 0;
        for (size_t m = 0; m < macros.size(); m++)
          start_unknown |= machines.unknown_start[m], shift_write |= machines.shift_writes[m];
        for (size_t k = begin; k < end; k++) {
          result[k] = first[k - begin + 1];
          after_bist[k] = start_unknown >> (k - begin + 1) & 1;
          in_shift[k] = shift_write >> (k - begin + 1) & 1;
        }
      }
    });
  }
  for (auto &worker : workers) worker.join();
  if (stats) {
    stats->simulated = which.size();
    stats->unknown_after_bist = std::count(after_bist.begin(), after_bist.end(), 1);
    stats->written_in_shift = std::count(in_shift.begin(), in_shift.end(), 1);
  }
  return result;
}
