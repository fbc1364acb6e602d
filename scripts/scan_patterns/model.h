#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

// THREE-VALUED WORDS
// Bit i of a word is pattern i of a block. A bit set in zero is a known 0, in one a known 1,
// and in neither an X.
struct V {
  uint64_t zero = 0;
  uint64_t one = 0;
};

inline V v_not(V a) { return {a.one, a.zero}; }
inline V v_and(V a, V b) { return {a.zero | b.zero, a.one & b.one}; }
inline V v_or(V a, V b) { return {a.zero & b.zero, a.one | b.one}; }
inline V v_xor(V a, V b) {
  return {(a.zero & b.zero) | (a.one & b.one), (a.zero & b.one) | (a.one & b.zero)};
}
inline V v_merge(V a, V b) { return {a.zero & b.zero, a.one & b.one}; }
inline V v_select(uint64_t mask, V a, V b) {  // a where mask is set, else b
  return {(a.zero & mask) | (b.zero & ~mask), (a.one & mask) | (b.one & ~mask)};
}
inline V v_const(int value) { return value ? V{0, ~0ull} : V{~0ull, 0}; }
inline bool v_same(V a, V b) { return a.zero == b.zero && a.one == b.one; }
inline uint64_t v_differ(V a, V b) { return (a.zero & b.one) | (a.one & b.zero); }

struct Error : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// CELL TYPES
enum class Kind { Comb, ScanFlop, Flop, ClockGate, Latch, PadIn, PadOut, Sram, Sink, Assign };

// A function is a postfix program: an index >= 0 pushes that input, the negative codes below
// push a constant or apply an operator.
enum Op { OP_ZERO = -1, OP_ONE = -2, OP_NOT = -3, OP_AND = -4, OP_OR = -5, OP_XOR = -6 };

struct CellType {
  std::string name;
  Kind kind = Kind::Comb;
  std::vector<std::string> inputs;
  std::vector<std::string> outputs;
  std::vector<std::vector<int>> functions;  // one for each output of a Comb cell
};

struct LibertyPin {
  std::string name;
  std::string direction;
  std::string function;
};

struct LibertyCell {
  std::string name;
  std::vector<LibertyPin> pins;  // bus bits as NAME[i]
  bool sequential = false;
};

std::map<std::string, LibertyCell> read_liberty(const std::vector<std::string> &paths);
std::vector<int> compile_function(const std::string &text, const std::vector<std::string> &inputs);
V run_function(const std::vector<int> &program, const V *inputs);

// NETLIST
struct Gate {
  std::string name;
  int type = -1;
  std::vector<int> in;   // net of each input of the type, -1 where open
  std::vector<int> out;  // net of each output, -1 where open
  int level = 0;
  bool cone = false;     // reached by an event input (clock, reset or chip select)
};

struct Net {
  std::string name;
  int driver = -1;       // gate, or -1 for a primary input or an undriven net
  int driver_pin = -1;
  std::vector<std::pair<int, int>> loads;  // gate and input index
  bool cone = false;
};

struct Design {
  std::string top;
  std::vector<CellType> types;
  std::vector<Gate> gates;
  std::vector<Net> nets;
  std::unordered_map<std::string, int> net_index;
  std::unordered_map<std::string, int> gate_index;
  std::vector<std::string> input_ports, output_ports;  // bits, as name[i]
  std::vector<int> order;                               // combinational gates by level
  int levels = 0;
  size_t skipped_fill = 0;
  size_t no_logic = 0;                                   // supply pads and other cells without signal pins

  int net(const std::string &name) const {
    auto it = net_index.find(name);
    return it == net_index.end() ? -1 : it->second;
  }
  const CellType &type_of(int gate) const { return types[gates[gate].type]; }
};

Design read_design(const std::string &netlist, const std::map<std::string, LibertyCell> &library);
bool combinational(Kind kind);
void levelize(Design &design, const std::vector<std::string> &event_ports);
