#include <algorithm>
#include <cctype>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>

#include "model.h"

namespace {

bool starts_with(const std::string &text, const std::string &prefix) {
  return text.compare(0, prefix.size(), prefix) == 0;
}

// TOKENS
// Escaped names keep their text without the backslash and the closing blank.
struct Token {
  std::string text;
  bool name = false;
  int line = 0;
};

std::vector<Token> tokenize(const std::string &text, const std::string &path) {
  std::vector<Token> tokens;
  tokens.reserve(text.size() / 8);
  int line = 1;
  size_t at = 0;
  while (at < text.size()) {
    char c = text[at];
    if (c == '\n') {
      line++;
      at++;
    } else if (std::isspace((unsigned char)c)) {
      at++;
    } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '/') {
      while (at < text.size() && text[at] != '\n') at++;
    } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '*') {
      size_t end = text.find("*/", at + 2);
      if (end == std::string::npos) throw Error(path + ":" + std::to_string(line) + ": unterminated comment");
      line += (int)std::count(text.begin() + at, text.begin() + end, '\n');
      at = end + 2;
    } else if (c == '\\') {
      size_t start = ++at;
      while (at < text.size() && !std::isspace((unsigned char)text[at])) at++;
      tokens.push_back({text.substr(start, at - start), true, line});
    } else if (std::isalpha((unsigned char)c) || c == '_') {
      size_t start = at;
      while (at < text.size() && (std::isalnum((unsigned char)text[at]) || text[at] == '_' || text[at] == '$')) at++;
      tokens.push_back({text.substr(start, at - start), true, line});
    } else if (std::isdigit((unsigned char)c)) {
      size_t start = at;
      while (at < text.size() && (std::isalnum((unsigned char)text[at]) || text[at] == '\'' || text[at] == '_')) at++;
      tokens.push_back({text.substr(start, at - start), false, line});
    } else if (std::string("()[]{};:,.=#").find(c) != std::string::npos) {
      tokens.push_back({std::string(1, c), false, line});
      at++;
    } else {
      throw Error(path + ":" + std::to_string(line) + ": unexpected character '" + std::string(1, c) + "'");
    }
  }
  return tokens;
}

struct Range {
  int msb = 0, lsb = 0;
  bool bus = false;
};

struct Parser {
  std::vector<Token> tokens;
  std::string path;
  size_t at = 0;
  Design &design;
  std::unordered_map<std::string, Range> ranges;

  [[noreturn]] void fail(const std::string &message) const {
    int line = at < tokens.size() ? tokens[at].line : (tokens.empty() ? 0 : tokens.back().line);
    throw Error(path + ":" + std::to_string(line) + ": " + message);
  }
  const Token &peek() const {
    static Token end{"", false, 0};
    return at < tokens.size() ? tokens[at] : end;
  }
  Token next() {
    if (at >= tokens.size()) fail("unexpected end of file");
    return tokens[at++];
  }
  void expect(const std::string &text) {
    Token token = next();
    if (token.text != text || token.name) fail("expected '" + text + "', found '" + token.text + "'");
  }
  bool accept(const std::string &text) {
    if (at < tokens.size() && !tokens[at].name && tokens[at].text == text) {
      at++;
      return true;
    }
    return false;
  }
  int number() {
    Token token = next();
    if (token.name || token.text.find('\'') != std::string::npos) fail("expected a number, found " + token.text);
    return std::stoi(token.text);
  }

  int net(const std::string &name) {
    auto it = design.net_index.find(name);
    if (it != design.net_index.end()) return it->second;
    int index = (int)design.nets.size();
    design.nets.push_back(Net{name});
    design.net_index.emplace(name, index);
    return index;
  }

  Range range() {
    Range result;
    if (accept("[")) {
      result.msb = number();
      expect(":");
      result.lsb = number();
      expect("]");
      result.bus = true;
    }
    return result;
  }

  static std::vector<std::string> bits(const std::string &name, const Range &range) {
    std::vector<std::string> result;
    if (!range.bus) return {name};
    int step = range.msb >= range.lsb ? -1 : 1;
    for (int bit = range.msb;; bit += step) {
      result.push_back(name + "[" + std::to_string(bit) + "]");
      if (bit == range.lsb) break;
    }
    return result;
  }

  // Nets of a connection, most significant first.
  std::vector<int> expression() {
    std::vector<int> result;
    if (peek().text == ")" && !peek().name) return result;
    if (accept("{")) {
      for (;;) {
        auto part = expression();
        result.insert(result.end(), part.begin(), part.end());
        if (accept("}")) break;
        expect(",");
      }
      return result;
    }
    Token token = next();
    if (!token.name) {
      auto tick = token.text.find('\'');
      if (tick == std::string::npos || tick + 2 > token.text.size()) fail("unsupported constant " + token.text);
      int width = std::stoi(token.text.substr(0, tick));
      char base = (char)std::tolower(token.text[tick + 1]);
      std::string digits = token.text.substr(tick + 2);
      if (base != 'b' || (int)digits.size() != width) fail("unsupported constant " + token.text);
      for (char digit : digits) {
        if (digit != '0' && digit != '1') fail("unsupported constant " + token.text);
        result.push_back(net(digit == '1' ? "<one>" : "<zero>"));
      }
      return result;
    }
    if (accept("[")) {
      int high = number();
      int low = high;
      if (accept(":")) low = number();
      expect("]");
      for (const auto &bit : bits(token.text, Range{high, low, true})) result.push_back(net(bit));
      return result;
    }
    auto declared = ranges.find(token.text);
    if (declared != ranges.end() && declared->second.bus) {
      for (const auto &bit : bits(token.text, declared->second)) result.push_back(net(bit));
      return result;
    }
    result.push_back(net(token.text));
    return result;
  }
};

int type_for(Design &design, const std::map<std::string, LibertyCell> &library,
             std::unordered_map<std::string, int> &known, const std::string &cell, bool *no_logic) {
  *no_logic = false;
  auto found = known.find(cell);
  if (found != known.end()) {
    if (found->second == -2) *no_logic = true;
    return found->second;
  }
  auto entry = library.find(cell);
  if (entry == library.end()) {
    // Fill and corner cells of the pad ring are not in the pad library.
    if (starts_with(cell, "sg13g2_Filler") || cell == "sg13g2_Corner" || starts_with(cell, "sg13g2_fill_")) {
      known[cell] = -2;
      *no_logic = true;
      return -2;
    }
    throw Error("cell " + cell + " is not in any Liberty file read");
  }
  const LibertyCell &liberty = entry->second;
  CellType type;
  type.name = cell;
  std::vector<std::string> inputs, outputs;
  for (auto &pin : liberty.pins) {
    if (pin.direction == "input") inputs.push_back(pin.name);
    else if (pin.direction == "output") outputs.push_back(pin.name);
    else throw Error("cell " + cell + " pin " + pin.name + " has direction '" + pin.direction + "', which is not modelled");
  }
  if (inputs.empty() && outputs.empty()) {
    known[cell] = -2;
    *no_logic = true;
    return -2;
  }
  auto require = [&](std::vector<std::string> want_in, std::vector<std::string> want_out) {
    auto sorted = [](std::vector<std::string> list) { std::sort(list.begin(), list.end()); return list; };
    if (sorted(want_in) != sorted(inputs) || sorted(want_out) != sorted(outputs))
      throw Error("cell " + cell + " has pins other than those of its hand-written model");
    type.inputs = want_in;
    type.outputs = want_out;
  };
  if (starts_with(cell, "sg13g2_sdfrbpq_")) {
    type.kind = Kind::ScanFlop;
    require({"D", "SCD", "SCE", "CLK", "RESET_B"}, {"Q"});
  } else if (starts_with(cell, "sg13g2_dfrbp_")) {
    type.kind = Kind::Flop;
    require({"D", "CLK", "RESET_B"}, {"Q", "Q_N"});
  } else if (cell == "sg13g2_slgcp_1") {
    type.kind = Kind::ClockGate;
    require({"CLK", "GATE", "SCE"}, {"GCLK"});
  } else if (cell == "sg13g2_dllrq_1") {
    type.kind = Kind::Latch;
    require({"D", "GATE_N", "RESET_B"}, {"Q"});
  } else if (cell == "sg13g2_IOPadIn") {
    type.kind = Kind::PadIn;
    require({"pad"}, {"p2c"});
    type.functions.push_back({0});
  } else if (cell == "sg13g2_IOPadOut16mA") {
    type.kind = Kind::PadOut;
    require({"c2p"}, {"pad"});
    type.functions.push_back({0});
  } else if (cell == "RM_IHPSG13_2P_512x32_c2_bm_bist") {
    type.kind = Kind::Sram;
    type.inputs = inputs;
    type.outputs = outputs;
  } else if (cell == "sg13g2_antennanp") {
    type.kind = Kind::Sink;
    require({"A"}, {});
  } else {
    if (liberty.sequential) throw Error("sequential cell " + cell + " has no model");
    if (outputs.empty()) throw Error("cell " + cell + " has no outputs and no model");
    type.kind = Kind::Comb;
    type.inputs = inputs;
    type.outputs = outputs;
    for (auto &name : outputs) {
      std::string function;
      for (auto &pin : liberty.pins)
        if (pin.name == name) function = pin.function;
      if (function.empty()) throw Error("cell " + cell + " output " + name + " has no function");
      type.functions.push_back(compile_function(function, inputs));
    }
  }
  int index = (int)design.types.size();
  design.types.push_back(type);
  known[cell] = index;
  return index;
}

}  // namespace

// NETLIST
Design read_design(const std::string &path, const std::map<std::string, LibertyCell> &library) {
  std::ifstream file(path);
  if (!file) throw Error("cannot read netlist " + path);
  std::stringstream buffer;
  buffer << file.rdbuf();
  Design design;
  Parser parser{tokenize(buffer.str(), path), path, 0, design, {}};
  std::unordered_map<std::string, int> known;

  Token keyword = parser.next();
  if (keyword.text != "module") parser.fail("expected module");
  design.top = parser.next().text;
  parser.expect("(");
  while (!parser.accept(")")) parser.next();
  parser.expect(";");

  int assign_type = -1;
  std::set<std::string> seen_gates;
  for (;;) {
    Token token = parser.next();
    const std::string &word = token.text;
    if (!token.name) parser.fail("unexpected '" + word + "'");
    if (word == "endmodule") break;
    if (word == "input" || word == "output" || word == "wire" || word == "inout") {
      if (word == "inout") parser.fail("inout ports are not modelled");
      Range range = parser.range();
      for (;;) {
        Token name = parser.next();
        if (!name.name) parser.fail("expected a name in a declaration");
        parser.ranges[name.text] = range;
        for (const auto &bit : Parser::bits(name.text, range)) {
          parser.net(bit);
          if (word == "input") design.input_ports.push_back(bit);
          if (word == "output") design.output_ports.push_back(bit);
        }
        if (parser.accept(";")) break;
        parser.expect(",");
      }
      continue;
    }
    if (word == "assign") {
      auto left = parser.expression();
      parser.expect("=");
      auto right = parser.expression();
      parser.expect(";");
      if (left.size() != right.size()) parser.fail("assign of unequal widths");
      if (assign_type < 0) {
        CellType type;
        type.name = "assign";
        type.kind = Kind::Assign;
        type.inputs = {"A"};
        type.outputs = {"X"};
        type.functions.push_back({0});
        assign_type = (int)design.types.size();
        design.types.push_back(type);
      }
      for (size_t bit = 0; bit < left.size(); bit++) {
        Gate gate;
        gate.name = "assign:" + design.nets[left[bit]].name;
        gate.type = assign_type;
        gate.in = {right[bit]};
        gate.out = {left[bit]};
        design.gates.push_back(gate);
      }
      continue;
    }

    // CELL INSTANCE
    if (parser.peek().text == "#") parser.fail("parameters on instances are not modelled");
    Token name = parser.next();
    if (!name.name) parser.fail("expected an instance name after " + word);
    bool no_logic = false;
    int type_index = type_for(design, library, known, word, &no_logic);
    parser.expect("(");
    std::vector<std::pair<std::string, std::vector<int>>> pins;
    if (!parser.accept(")")) {
      for (;;) {
        parser.expect(".");
        Token pin = parser.next();
        parser.expect("(");
        pins.push_back({pin.text, parser.expression()});
        parser.expect(")");
        if (parser.accept(")")) break;
        parser.expect(",");
      }
    }
    parser.expect(";");
    if (no_logic) {
      bool connected = false;
      for (auto &pin : pins) connected |= !pin.second.empty();
      if (connected) parser.fail("instance " + name.text + " of " + word + " has connections but no model");
      if (starts_with(word, "sg13g2_fill") || starts_with(word, "sg13g2_Filler") || word == "sg13g2_Corner")
        design.skipped_fill++;
      else
        design.no_logic++;
      continue;
    }
    if (!seen_gates.insert(name.text).second) parser.fail("instance " + name.text + " appears twice");
    const CellType &type = design.types[type_index];
    Gate gate;
    gate.name = name.text;
    gate.type = type_index;
    gate.in.assign(type.inputs.size(), -1);
    gate.out.assign(type.outputs.size(), -1);
    auto place = [&](const std::string &pin, int net) {
      auto input = std::find(type.inputs.begin(), type.inputs.end(), pin);
      if (input != type.inputs.end()) {
        gate.in[input - type.inputs.begin()] = net;
        return;
      }
      auto output = std::find(type.outputs.begin(), type.outputs.end(), pin);
      if (output != type.outputs.end()) {
        gate.out[output - type.outputs.begin()] = net;
        return;
      }
      parser.fail("instance " + name.text + " connects pin " + pin + ", which " + word + " does not have");
    };
    for (auto &pin : pins) {
      auto &nets = pin.second;
      if (nets.empty()) continue;
      bool scalar = std::find(type.inputs.begin(), type.inputs.end(), pin.first) != type.inputs.end() ||
                    std::find(type.outputs.begin(), type.outputs.end(), pin.first) != type.outputs.end();
      if (scalar) {
        if (nets.size() != 1) parser.fail("pin " + pin.first + " of " + name.text + " takes one net");
        place(pin.first, nets[0]);
        continue;
      }
      int width = (int)nets.size();
      for (int bit = 0; bit < width; bit++)
        place(pin.first + "[" + std::to_string(width - 1 - bit) + "]", nets[bit]);
    }
    design.gate_index[gate.name] = (int)design.gates.size();
    design.gates.push_back(std::move(gate));
  }
  if (parser.at != parser.tokens.size()) parser.fail("text after endmodule (a second module is not modelled)");

  // CONNECTIVITY
  for (int g = 0; g < (int)design.gates.size(); g++) {
    Gate &gate = design.gates[g];
    for (int pin = 0; pin < (int)gate.out.size(); pin++) {
      int net = gate.out[pin];
      if (net < 0) continue;
      if (design.nets[net].driver >= 0)
        throw Error("net " + design.nets[net].name + " has two drivers: " + design.gates[design.nets[net].driver].name +
                    " and " + gate.name);
      design.nets[net].driver = g;
      design.nets[net].driver_pin = pin;
    }
    for (int pin = 0; pin < (int)gate.in.size(); pin++)
      if (gate.in[pin] >= 0) design.nets[gate.in[pin]].loads.push_back({g, pin});
  }
  std::set<int> inputs;
  for (auto &port : design.input_ports) inputs.insert(design.net(port));
  for (int n = 0; n < (int)design.nets.size(); n++) {
    Net &net = design.nets[n];
    bool constant = net.name == "<zero>" || net.name == "<one>";
    if (inputs.count(n) && net.driver >= 0) throw Error("input port " + net.name + " is driven inside the netlist");
    if (net.driver < 0 && !inputs.count(n) && !constant && !net.loads.empty())
      throw Error("net " + net.name + " has loads but no driver");
  }
  for (auto &port : design.output_ports)
    if (design.nets[design.net(port)].driver < 0) throw Error("output port " + port + " has no driver");
  return design;
}

// LEVELS
// Clock gates, lockup latches and pads are evaluated with the combinational cells, once in
// each phase; flops, macros, ports and constants are the sources.
bool combinational(Kind kind) {
  return kind == Kind::Comb || kind == Kind::ClockGate || kind == Kind::Latch || kind == Kind::PadIn ||
         kind == Kind::PadOut || kind == Kind::Assign;
}

void levelize(Design &design, const std::vector<std::string> &event_ports) {
  size_t count = design.gates.size();
  std::vector<int> pending(count, 0);
  std::vector<int> ready;
  for (size_t g = 0; g < count; g++) {
    Gate &gate = design.gates[g];
    if (!combinational(design.types[gate.type].kind)) continue;
    for (int net : gate.in) {
      if (net < 0) continue;
      int driver = design.nets[net].driver;
      if (driver >= 0 && combinational(design.types[design.gates[driver].type].kind)) pending[g]++;
    }
    gate.level = 1;
    if (pending[g] == 0) ready.push_back((int)g);
  }
  design.order.clear();
  while (!ready.empty()) {
    int g = ready.back();
    ready.pop_back();
    design.order.push_back(g);
    for (int net : design.gates[g].out) {
      if (net < 0) continue;
      for (auto &load : design.nets[net].loads) {
        Gate &next = design.gates[load.first];
        if (!combinational(design.types[next.type].kind)) continue;
        next.level = std::max(next.level, design.gates[g].level + 1);
        if (--pending[load.first] == 0) ready.push_back(load.first);
      }
    }
  }
  size_t expected = 0;
  for (auto &gate : design.gates) expected += combinational(design.types[gate.type].kind);
  if (design.order.size() != expected) {
    for (size_t g = 0; g < count; g++)
      if (pending[g] > 0) throw Error("combinational loop through " + design.gates[g].name);
  }
  std::stable_sort(design.order.begin(), design.order.end(),
                   [&](int a, int b) { return design.gates[a].level < design.gates[b].level; });
  design.levels = 0;
  for (auto &gate : design.gates) design.levels = std::max(design.levels, gate.level + 1);

  // EVENT CONE
  std::vector<int> stack;
  for (auto &port : event_ports) {
    int net = design.net(port);
    if (net < 0) throw Error("event port " + port + " is not an input of the netlist");
    if (!design.nets[net].cone) {
      design.nets[net].cone = true;
      stack.push_back(net);
    }
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    for (auto &load : design.nets[net].loads) {
      Gate &gate = design.gates[load.first];
      if (!combinational(design.types[gate.type].kind) || gate.cone) continue;
      gate.cone = true;
      for (int out : gate.out) {
        if (out >= 0 && !design.nets[out].cone) {
          design.nets[out].cone = true;
          stack.push_back(out);
        }
      }
    }
  }
}
