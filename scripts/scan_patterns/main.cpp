#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <random>
#include <set>
#include <sstream>
#include <thread>

#include "classify.h"
#include "memory.h"
#include "topup.h"
#include "sim.h"

namespace {

// OPTIONS
struct Options {
  std::string netlist, chains, order, patterns, chain_patterns, report, class_list, explain, solver;
  std::vector<std::string> liberty;
  bool generate = false;
  uint64_t seed = 1;
  int faults = 5000;
  int threads = 4;
  int capture_limit = 0;     // 0: no limit
  int window = 16;           // blocks over which the yield of new detections is judged
  int least_yield = 1;       // detections in a window below which a phase ends
  int max_blocks = 4000;     // random and weighted blocks together
  int topup_targets = 2000;  // faults given to the solver, in sample order
  long long solver_rlimit = 20000000;
  int memory_patterns = 16;
  double target = 90.0;
};

[[noreturn]] void usage(const std::string &message) {
  throw Error(message + "\nusage: scan_patterns --netlist V --liberty LIB[,LIB...] --chains TXT --order TXT "
              "--patterns FILE --chain-patterns FILE [--generate] [--report TXT] [--seed N] [--faults N] [--threads N] "
              "[--capture-limit N] [--max-blocks N] [--window N] [--least-yield N] [--solver z3] [--topup-targets N] "
              "[--solver-rlimit N] [--memory-patterns N] [--class-list TSV] [--target PERCENT]");
}

Options parse_options(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string name = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage("option " + name + " needs a value");
      return argv[++i];
    };
    if (name == "--netlist") options.netlist = value();
    else if (name == "--liberty") {
      std::stringstream list(value());
      std::string item;
      while (std::getline(list, item, ',')) if (!item.empty()) options.liberty.push_back(item);
    } else if (name == "--chains") options.chains = value();
    else if (name == "--order") options.order = value();
    else if (name == "--patterns") options.patterns = value();
    else if (name == "--chain-patterns") options.chain_patterns = value();
    else if (name == "--report") options.report = value();
    else if (name == "--generate") options.generate = true;
    else if (name == "--seed") options.seed = std::stoull(value());
    else if (name == "--faults") options.faults = std::stoi(value());
    else if (name == "--threads") options.threads = std::max(1, std::stoi(value()));
    else if (name == "--capture-limit") options.capture_limit = std::stoi(value());
    else if (name == "--max-blocks") options.max_blocks = std::stoi(value());
    else if (name == "--window") options.window = std::max(1, std::stoi(value()));
    else if (name == "--class-list") options.class_list = value();
    else if (name == "--memory-patterns") options.memory_patterns = std::stoi(value());
    else if (name == "--target") options.target = std::stod(value());
    else if (name == "--explain") options.explain = value();
    else if (name == "--least-yield") options.least_yield = std::stoi(value());
    else if (name == "--solver") options.solver = value();
    else if (name == "--topup-targets") options.topup_targets = std::stoi(value());
    else if (name == "--solver-rlimit") options.solver_rlimit = std::stoll(value());
    else usage("unknown option " + name);
  }
  if (options.netlist.empty() || options.liberty.empty() || options.chains.empty() || options.order.empty() ||
      options.patterns.empty() || options.chain_patterns.empty())
    usage("--netlist, --liberty, --chains, --order, --patterns and --chain-patterns are required");
  return options;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// CHAINS
struct Chain {
  std::string scan_in, scan_out;
  int length = 0;
  std::vector<int> flops;  // gates, position 0 first
};

std::vector<std::string> words(const std::string &line) {
  std::stringstream stream(line);
  std::vector<std::string> result;
  std::string word;
  while (stream >> word) result.push_back(word);
  return result;
}

std::string unescape(const std::string &name) {
  std::string result;
  for (char c : name)
    if (c != '\\') result += c;
  return result;
}

std::vector<Chain> read_chains(const Design &design, const std::string &summary, const std::string &order) {
  std::vector<Chain> chains;
  std::ifstream file(summary);
  if (!file) throw Error("cannot read chain report " + summary);
  std::string line;
  std::getline(file, line);
  auto header = words(line);
  auto column = [&](const std::string &name) {
    auto it = std::find(header.begin(), header.end(), name);
    if (it == header.end()) throw Error(summary + " has no column " + name);
    return (int)(it - header.begin());
  };
  int chain_column = column("chain"), in_column = column("scan_in"), out_column = column("scan_out"),
      length_column = column("length");
  while (std::getline(file, line)) {
    auto fields = words(line);
    if (fields.empty()) continue;
    if ((int)fields.size() < (int)header.size() - 2 || fields.size() <= (size_t)length_column)
      throw Error("unparsed line in " + summary + ": " + line);
    int index = std::stoi(fields[chain_column]);
    if (index != (int)chains.size()) throw Error(summary + " lists chain " + fields[chain_column] + " out of order");
    Chain chain;
    chain.scan_in = fields[in_column];
    chain.scan_out = fields[out_column];
    chain.length = std::stoi(fields[length_column]);
    chains.push_back(chain);
  }
  if (chains.empty()) throw Error(summary + " lists no chains");

  std::ifstream order_file(order);
  if (!order_file) throw Error("cannot read chain order " + order);
  std::getline(order_file, line);
  if (words(line) != std::vector<std::string>{"chain", "position", "kind", "instance"})
    throw Error(order + " has no header 'chain position kind instance'");
  std::vector<int> last_position(chains.size(), -1);
  std::vector<char> last_lockup(chains.size(), 0);
  std::set<int> placed;
  while (std::getline(order_file, line)) {
    auto fields = words(line);
    if (fields.empty()) continue;
    if (fields.size() != 4) throw Error("unparsed line in " + order + ": " + line);
    int index = std::stoi(fields[0]), position = std::stoi(fields[1]);
    if (index < 0 || index >= (int)chains.size()) throw Error(order + " names chain " + fields[0]);
    // A lockup latch is listed at the position of the flop after it, and a flop follows the
    // line before it by one place or shares the latch's place.
    bool follows = position == last_position[index] + 1 ||
                   (position == last_position[index] && fields[2] == "flop" && last_lockup[index]);
    if (!follows) throw Error(order + ": chain " + fields[0] + " jumps to position " + fields[1]);
    last_position[index] = position;
    last_lockup[index] = fields[2] == "lockup";
    std::string instance = unescape(fields[3]);
    auto found = design.gate_index.find(instance);
    if (found == design.gate_index.end()) throw Error(order + ": " + instance + " is not in the netlist");
    Kind kind = design.type_of(found->second).kind;
    if (fields[2] == "flop") {
      if (kind != Kind::ScanFlop) throw Error(order + ": " + instance + " is not a scan flop");
      if (!placed.insert(found->second).second) throw Error(order + ": " + instance + " is on a chain twice");
      chains[index].flops.push_back(found->second);
    } else if (fields[2] == "lockup") {
      if (kind != Kind::Latch) throw Error(order + ": " + instance + " is not a lockup latch");
    } else {
      throw Error("unparsed line in " + order + ": " + line);
    }
  }
  size_t scan_flops = 0;
  for (size_t g = 0; g < design.gates.size(); g++) scan_flops += design.type_of((int)g).kind == Kind::ScanFlop;
  for (size_t k = 0; k < chains.size(); k++)
    if ((int)chains[k].flops.size() != chains[k].length)
      throw Error("chain " + std::to_string(k) + " has " + std::to_string(chains[k].flops.size()) + " flops in " +
                  order + " and length " + std::to_string(chains[k].length) + " in " + summary);
  if (placed.size() != scan_flops)
    throw Error(std::to_string(scan_flops - placed.size()) + " scan flops of the netlist are on no chain");
  return chains;
}

// PORTS
// Pins held through load, capture and unload; clk_core and scan_en are driven by the sequence.
const std::vector<std::pair<std::string, int>> holds = {
    {"test_mode", 1}, {"rst_n", 1}, {"spi_cs_n", 0}, {"clk_link", 0}, {"spi_sclk", 0}};

struct Setup {
  std::vector<std::string> inputs, outputs;
  std::vector<Chain> chains;
  std::vector<int> scan;  // gates in chain order
  int width = 0;          // longest chain
};

Setup make_setup(const Design &design, const std::vector<Chain> &chains) {
  Setup setup;
  setup.chains = chains;
  std::set<std::string> fixed = {"clk_core", "scan_en"};
  for (auto &hold : holds) fixed.insert(hold.first);
  for (auto &name : fixed)
    if (design.net(name) < 0 ||
        std::find(design.input_ports.begin(), design.input_ports.end(), name) == design.input_ports.end())
      throw Error("the netlist has no input " + name);
  for (auto &port : design.input_ports)
    if (!fixed.count(port)) setup.inputs.push_back(port);
  setup.outputs = design.output_ports;
  for (auto &chain : chains) {
    setup.scan.insert(setup.scan.end(), chain.flops.begin(), chain.flops.end());
    setup.width = std::max(setup.width, chain.length);
  }
  return setup;
}

// BLOCKS
Block make_block(const Design &design, const Setup &setup, const std::vector<const Pattern *> &patterns) {
  Block block;
  block.count = (int)patterns.size();
  block.valid = block.count == 64 ? ~0ull : ((1ull << block.count) - 1);
  V unknown{0, 0};
  block.port_q.assign(design.nets.size(), unknown);
  block.port_e.assign(design.nets.size(), unknown);
  auto set = [&](std::vector<V> &values, int net, int bit, int value) {
    uint64_t mask = 1ull << bit;
    if (value == 0) values[net].zero |= mask;
    else if (value == 1) values[net].one |= mask;
  };
  int zero = design.net("<zero>"), one = design.net("<one>");
  for (int bit = 0; bit < 64; bit++) {
    if (zero >= 0) set(block.port_q, zero, bit, 0), set(block.port_e, zero, bit, 0);
    if (one >= 0) set(block.port_q, one, bit, 1), set(block.port_e, one, bit, 1);
  }
  block.load.assign(setup.scan.size(), unknown);
  for (int bit = 0; bit < block.count; bit++) {
    const Pattern &pattern = *patterns[bit];
    for (auto &hold : holds) {
      int net = design.net(hold.first);
      int event = hold.second;
      if (hold.first == "rst_n" && pattern.kind == RESET) event = 0;
      if (hold.first == "spi_cs_n" && pattern.kind == CS_RESET) event = 1;
      set(block.port_q, net, bit, hold.second);
      set(block.port_e, net, bit, event);
    }
    int clock = design.net("clk_core"), enable = design.net("scan_en");
    bool pulse = pattern.kind == CAPTURE || pattern.kind == SHIFT;
    set(block.port_q, clock, bit, 0);
    set(block.port_e, clock, bit, pulse ? 1 : 0);
    set(block.port_q, enable, bit, pattern.kind == SHIFT);
    set(block.port_e, enable, bit, pattern.kind == SHIFT);
    for (size_t i = 0; i < setup.inputs.size(); i++) {
      int net = design.net(setup.inputs[i]);
      set(block.port_q, net, bit, pattern.inputs[i]);
      set(block.port_e, net, bit, pattern.inputs[i]);
    }
    for (size_t i = 0; i < setup.scan.size(); i++) {
      uint64_t mask = 1ull << bit;
      if (pattern.load[i] == 0) block.load[i].zero |= mask;
      else if (pattern.load[i] == 1) block.load[i].one |= mask;
    }
  }
  return block;
}

uint8_t bit_of(V value, int bit) {
  uint64_t mask = 1ull << bit;
  return (value.zero & mask) ? 0 : (value.one & mask) ? 1 : 2;
}

void fill_expected(const Design &design, const Setup &setup, const Simulator &simulator,
                   std::vector<Pattern> &patterns) {
  for (auto &pattern : patterns)
    if (pattern.kind == MEMORY) throw Error("a memory pattern among single-event patterns");
  Good good;
  for (size_t start = 0; start < patterns.size(); start += 64) {
    std::vector<const Pattern *> group;
    for (size_t i = start; i < std::min(patterns.size(), start + 64); i++) group.push_back(&patterns[i]);
    Block block = make_block(design, setup, group);
    simulator.good(block, good);
    for (int bit = 0; bit < block.count; bit++) {
      Pattern &pattern = patterns[start + bit];
      pattern.unload.resize(setup.scan.size());
      for (size_t i = 0; i < setup.scan.size(); i++) pattern.unload[i] = bit_of(good.next[i], bit);
      pattern.outputs.resize(setup.outputs.size());
      for (size_t i = 0; i < setup.outputs.size(); i++)
        pattern.outputs[i] = bit_of(good.q[design.net(setup.outputs[i])], bit);
    }
  }
}

// Memory patterns are simulated in file order by the sequential simulator, the others in
// blocks of 64.
void fill_expected_all(const Design &design, const Setup &setup, const Simulator &simulator,
                       const MemorySimulator &memory, std::vector<Pattern> &patterns) {
  std::vector<Pattern> single, sequential;
  for (auto &pattern : patterns) (pattern.kind == MEMORY ? sequential : single).push_back(pattern);
  fill_expected(design, setup, simulator, single);
  memory.expect(sequential);
  size_t a = 0, b = 0;
  for (auto &pattern : patterns) pattern = pattern.kind == MEMORY ? sequential[b++] : single[a++];
}

// FAULT SIMULATION
// Each thread takes every n-th fault of the list; a fault's mask has a bit for each pattern
// of the block that detects it.
std::vector<uint64_t> simulate_faults(const Simulator &simulator, const std::vector<Fault> &faults,
                                      const std::vector<int> &which, const Block &block, const Good &good,
                                      int threads) {
  std::vector<uint64_t> masks(which.size(), 0);
  std::vector<std::thread> workers;
  for (int t = 0; t < threads; t++) {
    workers.emplace_back([&, t]() {
      for (size_t k = t; k < which.size(); k += threads)
        masks[k] = simulator.detect(faults[which[k]], block, good, t);
    });
  }
  for (auto &worker : workers) worker.join();
  return masks;
}

// PATTERN FILE
std::string bits_text(const std::vector<uint8_t> &values, size_t from, size_t count) {
  std::string text(count, 'X');
  for (size_t i = 0; i < count; i++) text[i] = values[from + i] == 0 ? '0' : values[from + i] == 1 ? '1' : 'X';
  return text;
}

void write_patterns(const std::string &path, const std::string &netlist, const Design &design, const Setup &setup,
                    const std::vector<Pattern> &patterns) {
  std::ofstream file(path);
  if (!file) throw Error("cannot write " + path);
  bool memory = std::any_of(patterns.begin(), patterns.end(), [](const Pattern &p) { return p.kind == MEMORY; });
  file << "format hcs-scan-patterns 2\n";
  if (memory) file << "memory-init bist\n";
  file << "design " << design.top << "\n";
  file << "netlist " << netlist << "\n";
  for (auto &hold : holds) file << "hold " << hold.first << " " << hold.second << "\n";
  file << "inputs " << setup.inputs.size();
  for (auto &name : setup.inputs) file << " " << name;
  file << "\noutputs " << setup.outputs.size();
  for (auto &name : setup.outputs) file << " " << name;
  file << "\n";
  for (size_t k = 0; k < setup.chains.size(); k++)
    file << "chain " << k << " " << setup.chains[k].scan_in << " " << setup.chains[k].scan_out << " "
         << setup.chains[k].length << "\n";
  for (size_t k = 0; k < setup.chains.size(); k++)
    for (size_t i = 0; i < setup.chains[k].flops.size(); i++)
      file << "cell " << k << " " << i << " " << design.gates[setup.chains[k].flops[i]].name << "\n";
  for (size_t n = 0; n < patterns.size(); n++) {
    const Pattern &pattern = patterns[n];
    file << "pattern " << n << " " << kind_names[pattern.kind];
    if (pattern.kind == MEMORY) file << " " << pattern.edges;
    file << "\n";
    size_t offset = 0;
    for (size_t k = 0; k < setup.chains.size(); k++) {
      file << "load " << k << " " << bits_text(pattern.load, offset, setup.chains[k].length) << "\n";
      offset += setup.chains[k].length;
    }
    file << "inputs " << bits_text(pattern.inputs, 0, setup.inputs.size()) << "\n";
    file << "outputs " << bits_text(pattern.outputs, 0, setup.outputs.size()) << "\n";
    offset = 0;
    for (size_t k = 0; k < setup.chains.size(); k++) {
      file << "unload " << k << " " << bits_text(pattern.unload, offset, setup.chains[k].length) << "\n";
      offset += setup.chains[k].length;
    }
    file << "end\n";
  }
  if (!file) throw Error("write error on " + path);
}

std::vector<uint8_t> parse_bits(const std::string &text, size_t count, const std::string &where) {
  if (text.size() != count) throw Error(where + ": " + std::to_string(text.size()) + " bits, not " + std::to_string(count));
  std::vector<uint8_t> values(count);
  for (size_t i = 0; i < count; i++) {
    char c = text[i];
    if (c == '0') values[i] = 0;
    else if (c == '1') values[i] = 1;
    else if (c == 'X') values[i] = 2;
    else throw Error(where + ": bad bit '" + std::string(1, c) + "'");
  }
  return values;
}

std::vector<Pattern> read_patterns(const std::string &path, const Design &design, const Setup &setup) {
  std::ifstream file(path);
  if (!file) throw Error("cannot read pattern file " + path);
  std::vector<Pattern> patterns;
  std::string line;
  int number = 0;
  size_t cells = 0;
  Pattern *current = nullptr;
  std::vector<int> loads, unloads;
  bool seen_format = false, seen_inputs = false, seen_outputs = false, memory_init = false;
  int version = 0;
  auto where = [&]() { return path + ":" + std::to_string(number); };
  while (std::getline(file, line)) {
    number++;
    if (line.empty() || line[0] == '#') continue;
    auto fields = words(line);
    const std::string &key = fields[0];
    if (key == "format") {
      if (seen_format || fields.size() != 3 || fields[1] != "hcs-scan-patterns" || (fields[2] != "1" && fields[2] != "2"))
        throw Error(where() + ": unknown format");
      version = std::stoi(fields[2]);
      seen_format = true;
    } else if (!seen_format) {
      throw Error(where() + ": no format line first");
    } else if (key == "memory-init" && !current && patterns.empty()) {
      if (version < 2 || fields.size() != 2 || fields[1] != "bist") throw Error(where() + ": unknown memory-init");
      memory_init = true;
    } else if (key == "design" || key == "netlist" || key == "hold") {
      if (key == "design" && (fields.size() != 2 || fields[1] != design.top)) throw Error(where() + ": another design");
    } else if (key == "inputs" && !current) {
      std::vector<std::string> names(fields.begin() + 2, fields.end());
      if (names != setup.inputs) throw Error(where() + ": the inputs differ from the netlist's");
      seen_inputs = true;
    } else if (key == "outputs" && !current) {
      std::vector<std::string> names(fields.begin() + 2, fields.end());
      if (names != setup.outputs) throw Error(where() + ": the outputs differ from the netlist's");
      seen_outputs = true;
    } else if (key == "chain") {
      size_t k = std::stoul(fields.at(1));
      if (fields.size() != 5 || k >= setup.chains.size() || fields[2] != setup.chains[k].scan_in ||
          fields[3] != setup.chains[k].scan_out || std::stoi(fields[4]) != setup.chains[k].length)
        throw Error(where() + ": chain differs from the chain report");
    } else if (key == "cell") {
      size_t k = std::stoul(fields.at(1)), position = std::stoul(fields.at(2));
      if (fields.size() != 4 || k >= setup.chains.size() || position >= setup.chains[k].flops.size() ||
          design.gates[setup.chains[k].flops[position]].name != fields[3])
        throw Error(where() + ": cell differs from the chain order");
      cells++;
    } else if (key == "pattern") {
      if (current) throw Error(where() + ": pattern without end");
      if (!seen_inputs || !seen_outputs || cells != setup.scan.size()) throw Error(where() + ": header incomplete");
      if (fields.size() < 3 || std::stoul(fields[1]) != patterns.size()) throw Error(where() + ": pattern out of order");
      auto kind = std::find(kind_names, kind_names + kKinds, fields[2]);
      if (kind == kind_names + kKinds) throw Error(where() + ": unknown kind " + fields[2]);
      bool memory = kind - kind_names == MEMORY;
      if (fields.size() != (memory ? 4u : 3u)) throw Error(where() + ": unparsed line");
      if (memory && (version < 2 || !memory_init)) throw Error(where() + ": memory pattern without memory-init bist");
      if (!memory && !patterns.empty() && patterns.back().kind == MEMORY)
        throw Error(where() + ": " + fields[2] + " pattern after a memory pattern");
      patterns.emplace_back();
      current = &patterns.back();
      current->kind = (int)(kind - kind_names);
      if (memory) {
        current->edges = std::stoi(fields[3]);
        if (current->edges < 2) throw Error(where() + ": a memory pattern needs two edges or more");
      }
      current->load.assign(setup.scan.size(), 2);
      current->unload.assign(setup.scan.size(), 2);
      loads.assign(setup.chains.size(), 0);
      unloads.assign(setup.chains.size(), 0);
      current->inputs.clear();
      current->outputs.clear();
    } else if (!current) {
      throw Error(where() + ": unparsed line");
    } else if (key == "load" || key == "unload") {
      if (fields.size() != 3) throw Error(where() + ": unparsed line");
      size_t k = std::stoul(fields[1]);
      if (k >= setup.chains.size()) throw Error(where() + ": no chain " + fields[1]);
      auto values = parse_bits(fields[2], setup.chains[k].length, where());
      size_t offset = 0;
      for (size_t j = 0; j < k; j++) offset += setup.chains[j].length;
      auto &target = key == "load" ? current->load : current->unload;
      std::copy(values.begin(), values.end(), target.begin() + offset);
      (key == "load" ? loads : unloads)[k]++;
    } else if (key == "inputs") {
      if (fields.size() != 2) throw Error(where() + ": unparsed line");
      current->inputs = parse_bits(fields[1], setup.inputs.size(), where());
    } else if (key == "outputs") {
      if (fields.size() != 2) throw Error(where() + ": unparsed line");
      current->outputs = parse_bits(fields[1], setup.outputs.size(), where());
    } else if (key == "end") {
      for (size_t k = 0; k < setup.chains.size(); k++)
        if (loads[k] != 1 || unloads[k] != 1) throw Error(where() + ": pattern needs one load and one unload a chain");
      if (current->inputs.empty() || current->outputs.empty()) throw Error(where() + ": pattern lacks inputs or outputs");
      current = nullptr;
    } else {
      throw Error(where() + ": unparsed line");
    }
  }
  if (current) throw Error(path + ": last pattern has no end");
  if (patterns.empty()) throw Error(path + ": no patterns");
  return patterns;
}

// RANDOM PATTERNS
// A weight is the chance of a 1 on every load bit and input of a pattern.
Pattern random_pattern(const Setup &setup, std::mt19937_64 &random, double weight, int kind) {
  std::bernoulli_distribution draw(weight);
  Pattern pattern;
  pattern.kind = kind;
  pattern.load.resize(setup.scan.size());
  for (auto &bit : pattern.load) bit = draw(random);
  pattern.inputs.resize(setup.inputs.size());
  for (auto &bit : pattern.inputs) bit = draw(random);
  return pattern;
}

// The chain test loads 0011 along each chain in its four phases, so that every scan input
// sees each pair of values of its own flop and the flop before it.
Pattern chain_pattern(const Setup &setup, std::mt19937_64 &random, int phase) {
  Pattern pattern = random_pattern(setup, random, 0.5, SHIFT);
  size_t offset = 0;
  for (auto &chain : setup.chains) {
    for (int i = 0; i < chain.length; i++) pattern.load[offset + i] = ((i + phase) / 2) % 2;
    offset += chain.length;
  }
  return pattern;
}

Pattern ones_pattern(const Setup &setup, std::mt19937_64 &random, int kind) {
  Pattern pattern = random_pattern(setup, random, 0.5, kind);
  std::fill(pattern.load.begin(), pattern.load.end(), 1);
  return pattern;
}

// The shift model must move every flop's loaded bit one place down its chain; anything else
// means that the chain order does not belong to the netlist.
void check_chain_shift(const Setup &setup, const Pattern &pattern) {
  size_t offset = 0;
  for (size_t k = 0; k < setup.chains.size(); k++) {
    for (int i = 1; i < setup.chains[k].length; i++) {
      if (pattern.unload[offset + i] != pattern.load[offset + i - 1])
        throw Error("chain " + std::to_string(k) + " does not shift from position " + std::to_string(i - 1) +
                    " to " + std::to_string(i) + " in the netlist");
    }
    offset += setup.chains[k].length;
  }
}

}  // namespace

int main(int argc, char **argv) {
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  try {
    auto start = std::chrono::steady_clock::now();
    Options options = parse_options(argc, argv);
    auto library = read_liberty(options.liberty);
    Design design = read_design(options.netlist, library);
    levelize(design, {"clk_core", "rst_n", "spi_cs_n"});
    auto chains = read_chains(design, options.chains, options.order);
    Setup setup = make_setup(design, chains);
    Simulator simulator(design, setup.scan);
    simulator.make_contexts(options.threads);
    size_t cells = 0;
    for (auto &gate : design.gates) cells += design.types[gate.type].kind != Kind::Assign;
    std::printf("netlist %s: %zu cells with signal pins, %zu fill and corner cells, %zu without signal pins, "
                "%zu nets, %d levels, %zu scan flops on %zu chains (%.1f s)\n",
                options.netlist.c_str(), cells, design.skipped_fill, design.no_logic, design.nets.size(),
                design.levels, setup.scan.size(), setup.chains.size(), seconds_since(start));

    // FAULTS
    FaultList list = sample_faults(design, options.faults, options.seed);
    std::printf("faults: population %zu, sampled %zu (seed %llu)\n", list.population, list.faults.size(),
                (unsigned long long)options.seed);
    Analysis analysis = analyse(design, simulator);
    auto macros = find_macros(design, simulator, analysis.memory_on);
    std::vector<int> input_nets;
    for (auto &name : setup.inputs) input_nets.push_back(design.net(name));
    std::vector<std::pair<int, int>> held_nets;
    for (auto &hold : holds) held_nets.push_back({design.net(hold.first), hold.second});
    for (const char *constant : {"<zero>", "<one>"})
      if (design.net(constant) >= 0) held_nets.push_back({design.net(constant), constant[1] == 'o'});
    MemorySimulator memory(design, simulator, macros, input_nets, held_nets);
    std::vector<int> active;
    for (size_t m = 0; m < macros.size(); m++)
      if (macros[m].on) active.push_back((int)m);
    std::printf("memories: %zu macros, %zu with a memory enable free in test mode\n", macros.size(), active.size());

    // One instance's pins with their constants and observability, for looking into a fault.
    if (!options.explain.empty()) {
      auto found = design.gate_index.find(options.explain);
      if (found == design.gate_index.end()) throw Error("no instance " + options.explain);
      const Gate &gate = design.gates[found->second];
      const CellType &type = design.types[gate.type];
      for (size_t p = 0; p < gate.in.size(); p++) {
        int net = gate.in[p];
        std::printf("%s input %s net %s constant %d observed %d/%d/%d\n", gate.name.c_str(), type.inputs[p].c_str(),
                    net < 0 ? "-" : design.nets[net].name.c_str(), net < 0 ? -1 : analysis.constant[net],
                    analysis.pin_observed[found->second][p], analysis.pin_observed_open[found->second][p],
                    analysis.pin_observed_any[found->second][p]);
      }
      for (size_t p = 0; p < gate.out.size(); p++) {
        int net = gate.out[p];
        std::printf("%s output %s net %s constant %d observed %d/%d/%d\n", gate.name.c_str(), type.outputs[p].c_str(),
                    net < 0 ? "-" : design.nets[net].name.c_str(), net < 0 ? -1 : analysis.constant[net],
                    net < 0 ? 0 : analysis.observed[net], net < 0 ? 0 : analysis.observed_open[net],
                    net < 0 ? 0 : analysis.observed_any[net]);
      }
      return 0;
    }

    std::vector<Pattern> patterns;
    if (options.generate) {
      // GENERATION
      std::mt19937_64 random(options.seed);
      std::vector<Pattern> fixed;
      for (int phase = 0; phase < 4; phase++) fixed.push_back(chain_pattern(setup, random, phase));
      for (int kind : {RESET, CS_RESET}) {
        fixed.push_back(ones_pattern(setup, random, kind));
        fixed.push_back(random_pattern(setup, random, 0.5, kind));
      }
      for (int count = 0; count < 16; count++) fixed.push_back(random_pattern(setup, random, 0.5, SHIFT));
      std::vector<char> done(list.faults.size(), 0);
      std::vector<int> remaining(list.faults.size());
      for (size_t i = 0; i < remaining.size(); i++) remaining[i] = (int)i;
      std::vector<Pattern> kept_fixed, kept_capture;
      Good good;
      auto grade_block = [&](std::vector<Pattern> &candidates, std::vector<Pattern> &kept, uint64_t keep) {
        std::vector<const Pattern *> group;
        for (auto &pattern : candidates) group.push_back(&pattern);
        Block block = make_block(design, setup, group);
        simulator.good(block, good);
        uint64_t useful = keep & block.valid;
        int found = 0;
        if (!remaining.empty()) {
          auto masks = simulate_faults(simulator, list.faults, remaining, block, good, options.threads);
          std::vector<int> left;
          for (size_t k = 0; k < remaining.size(); k++) {
            if (masks[k]) {
              useful |= masks[k] & (~masks[k] + 1);  // the first pattern that detects it
              done[remaining[k]] = 1;
              found++;
            } else {
              left.push_back(remaining[k]);
            }
          }
          remaining.swap(left);
        }
        for (int bit = 0; bit < block.count; bit++)
          if (useful >> bit & 1) kept.push_back(candidates[bit]);
        return found;
      };
      bool grading = !list.faults.empty();
      // The four chain-test phases and the resets from all ones stay in the file in any case.
      grade_block(fixed, kept_fixed, 0x5full);
      int found_total = (int)(list.faults.size() - remaining.size());
      std::printf("generate: chain test and reset patterns detect %d faults, %zu kept\n", found_total, kept_fixed.size());

      const double weights[] = {0.5, 0.25, 0.75, 0.125, 0.875};
      int block_number = 0;
      bool weighted = false;
      std::vector<int> yields;
      for (; block_number < options.max_blocks; block_number++) {
        if (grading && remaining.empty()) break;
        if (options.capture_limit > 0 && (int)kept_capture.size() >= options.capture_limit) break;
        std::vector<Pattern> candidates;
        for (int bit = 0; bit < 64; bit++) {
          double weight = weighted ? weights[(block_number + bit) % 5] : 0.5;
          candidates.push_back(random_pattern(setup, random, weight, CAPTURE));
        }
        int found = grade_block(candidates, kept_capture, grading ? 0 : ~0ull);
        found_total += found;
        yields.push_back(found);
        if (!grading) continue;
        if (block_number % 10 == 0 || found)
          std::printf("generate: block %d%s, %d new, %d of %zu detected, %zu capture patterns kept (%.0f s)\n",
                      block_number, weighted ? " weighted" : "", found, found_total, list.faults.size(),
                      kept_capture.size(), seconds_since(start));
        // Random loads run until their yield falls off, then weighted ones until theirs does.
        if ((int)yields.size() >= options.window) {
          int recent = 0;
          for (int k = 0; k < options.window; k++) recent += yields[yields.size() - 1 - k];
          if (recent < options.least_yield) {
            if (weighted) break;
            weighted = true;
            yields.clear();
          }
        }
      }

      // TOP-UP
      // Faults that random and weighted loads left, and that no class proves untestable, each
      // get a pattern from the solver; a pattern counts only if the simulator detects with it.
      if (grading && !options.solver.empty() && !remaining.empty()) {
        std::vector<int> targets;
        for (int f : remaining)
          if ((int)targets.size() < options.topup_targets && untestable_class(design, analysis, list.faults[f]).empty())
            targets.push_back(f);
        auto held = holds;
        held.push_back({"scan_en", 0});
        held.push_back({"clk_core", 0});
        std::string work = options.patterns.find('/') == std::string::npos
                               ? "."
                               : options.patterns.substr(0, options.patterns.rfind('/'));
        TopUpCount count;
        auto extra = top_up(design, simulator, setup.inputs, held, list.faults, targets, options.solver, work,
                            options.threads, options.solver_rlimit, options.seed, count);
        int found = 0;
        for (size_t begin = 0; begin < extra.size(); begin += 64) {
          std::vector<Pattern> candidates(extra.begin() + begin, extra.begin() + std::min(extra.size(), begin + 64));
          found += grade_block(candidates, kept_capture, 0);
        }
        found_total += found;
        std::printf("generate: top-up of %zu faults: %d asked, %d satisfiable, %d unsatisfiable, %d unknown, "
                    "%d outside the solver's model (%d on a clock or reset net, %d too large); %d faults detected "
                    "by its patterns (%.0f s)\n",
                    targets.size(), count.asked, count.satisfied, count.unsatisfied, count.unknown, count.skipped,
                    count.in_event_cone, count.too_large, found, seconds_since(start));
      }

      // REVERSE COMPACTION
      // The kept captures are simulated again, last first, after the chain test and resets;
      // a capture that then detects nothing new is dropped.
      if (grading && !kept_capture.empty()) {
        std::vector<int> left;
        for (size_t i = 0; i < done.size(); i++)
          if (done[i]) left.push_back((int)i);
        auto drop = [&](std::vector<const Pattern *> &group) {
          Block block = make_block(design, setup, group);
          simulator.good(block, good);
          auto masks = simulate_faults(simulator, list.faults, left, block, good, options.threads);
          uint64_t useful = 0;
          std::vector<int> rest;
          for (size_t k = 0; k < left.size(); k++) {
            if (masks[k]) useful |= masks[k] & (~masks[k] + 1);
            else rest.push_back(left[k]);
          }
          left.swap(rest);
          return useful;
        };
        for (size_t start = 0; start < kept_fixed.size(); start += 64) {
          std::vector<const Pattern *> group;
          for (size_t i = start; i < std::min(kept_fixed.size(), start + 64); i++) group.push_back(&kept_fixed[i]);
          drop(group);
        }
        std::vector<Pattern> reversed(kept_capture.rbegin(), kept_capture.rend()), compacted;
        for (size_t start = 0; start < reversed.size(); start += 64) {
          std::vector<const Pattern *> group;
          for (size_t i = start; i < std::min(reversed.size(), start + 64); i++) group.push_back(&reversed[i]);
          uint64_t useful = drop(group);
          for (size_t bit = 0; bit < group.size(); bit++)
            if (useful >> bit & 1) compacted.push_back(reversed[start + bit]);
        }
        std::reverse(compacted.begin(), compacted.end());
        std::printf("generate: reverse compaction keeps %zu of %zu captures, %zu detected faults not found again\n",
                    compacted.size(), kept_capture.size(), left.size());
        if (!left.empty()) throw Error("reverse compaction lost detected faults");
        kept_capture.swap(compacted);
      }
      if (options.capture_limit > 0 && (int)kept_capture.size() > options.capture_limit)
        kept_capture.resize(options.capture_limit);

      // MEMORY PATTERNS
      // Each pattern writes one word of every macro through port A at the first edge, reads it
      // through port B at the second and captures the read data at the third. Addresses are new
      // in every pattern, and the first two patterns put both values on every address and data
      // bit. The solver prefers no read at the first edge and no write at the second.
      std::vector<Pattern> sequential;
      if (!active.empty() && options.memory_patterns > 0) {
        std::string work = options.patterns.find('/') == std::string::npos
                               ? "."
                               : options.patterns.substr(0, options.patterns.rfind('/'));
        auto held = holds;
        held.push_back({"scan_en", 0});
        held.push_back({"clk_core", 0});
        auto objectives_for = [&](const std::vector<int> &which, int address, const std::vector<uint32_t> &data,
                                  bool soft) {
          std::vector<Objective> list;
          for (int m : which) {
            const Macro &macro = macros[m];
            const Gate &gate = design.gates[macro.gate];
            auto want = [&](int pin, int frame, int value) {
              if (pin >= 0 && gate.in[pin] >= 0) list.push_back({gate.in[pin], -1, frame, value});
            };
            for (int frame = 0; frame < 2; frame++) want(macro.bist_enable[0], frame, 0), want(macro.bist_enable[1], frame, 0);
            want(macro.enable[0], 0, 1), want(macro.write[0], 0, 1);
            for (int i = 0; i < kAddressBits; i++) want(macro.address[0][i], 0, address >> i & 1);
            for (int i = 0; i < kDataBits; i++) want(macro.data[0][i], 0, data[m] >> i & 1), want(macro.mask[0][i], 0, 1);
            want(macro.enable[2], 1, 1), want(macro.read[2], 1, 1);
            for (int i = 0; i < kAddressBits; i++) want(macro.address[2][i], 1, address >> i & 1);
            for (int flop : macro.capture_flops) list.push_back({-1, flop, 2, 1});
            if (soft) want(macro.enable[2], 0, 0), want(macro.enable[0], 1, 0);
          }
          return list;
        };
        // Macros whose objectives conflict (two buffers that one register pair reads in turn, say)
        // go to separate patterns. The groups are found greedily, macro by macro, for the first
        // address and kept for the others while the solver meets them.
        std::vector<std::vector<int>> groups;
        std::string path = work + "/memory.smt2";
        for (int number = 0; number < options.memory_patterns; number++) {
          int step = number / 2, reversed = 0;
          for (int i = 0; i < kAddressBits; i++) reversed |= (step >> i & 1) << (kAddressBits - 1 - i);
          int address = number % 2 ? (kWords - 1) ^ reversed : reversed;
          std::vector<uint32_t> data(macros.size());
          for (auto &word : data) word = number < 2 ? (number ? 0xaaaaaaaau : 0x55555555u) : (uint32_t)random();
          auto solve = [&](const std::vector<int> &which, Pattern &pattern) {
            std::string verdict;
            for (bool soft : {true, false}) {
              if (justify(design, simulator, setup.inputs, held, objectives_for(which, address, data, soft),
                          options.solver, path, options.solver_rlimit, random, pattern, verdict))
                return true;
            }
            return false;
          };
          if (groups.empty()) groups.push_back(active);
          std::vector<std::vector<int>> next;
          for (auto &group : groups) {
            Pattern pattern;
            if (solve(group, pattern)) {
              next.push_back(group);
              pattern.kind = MEMORY;
              pattern.edges = 3;
              sequential.push_back(pattern);
              continue;
            }
            std::vector<int> left = group;
            while (!left.empty()) {
              std::vector<int> taken, rest;
              Pattern best;
              for (int m : left) {
                auto trial = taken;
                trial.push_back(m);
                Pattern attempt;
                if (solve(trial, attempt)) taken = trial, best = attempt;
                else rest.push_back(m);
              }
              if (taken.empty()) {
                std::printf("generate: memory pattern at address 0x%03x: no pattern for macro %s\n", address,
                            design.gates[macros[left[0]].gate].name.c_str());
                rest.erase(rest.begin());
              } else {
                next.push_back(taken);
                best.kind = MEMORY;
                best.edges = 3;
                sequential.push_back(best);
              }
              left.swap(rest);
            }
          }
          groups.swap(next);
          std::string sizes;
          for (auto &group : groups) sizes += (sizes.empty() ? "" : "+") + std::to_string(group.size());
          std::printf("generate: memory patterns at address 0x%03x for groups of %s macros (%.0f s)\n", address,
                      sizes.c_str(), seconds_since(start));
        }

        // A pattern whose good machine may read a word that a write left unknown is dropped, the
        // first one first, and so is a pattern in which no macro reads back its word.
        std::vector<std::vector<MacroTrace>> traces;
        for (;;) {
          memory.expect(sequential, &traces);
          size_t k = 0;
          while (k < sequential.size() &&
                 std::none_of(traces[k].begin(), traces[k].end(), [](const MacroTrace &t) { return t.read_unknown; }))
            k++;
          if (k == sequential.size()) break;
          std::printf("generate: memory pattern %zu dropped, as it may read a word left unknown\n", k);
          sequential.erase(sequential.begin() + k);
        }
        std::vector<Pattern> useful;
        for (size_t k = 0; k < sequential.size(); k++) {
          std::string written, read;
          for (size_t m = 0; m < macros.size(); m++) {
            written += traces[k][m].written >= 0 ? 'w' : '.';
            read += traces[k][m].read_back ? 'r' : '.';
          }
          std::printf("generate: memory pattern %zu: macros written %s, read back %s\n", k, written.c_str(), read.c_str());
          if (read.find('r') != std::string::npos) useful.push_back(sequential[k]);
        }
        sequential.swap(useful);
        int found = 0;
        if (grading && !remaining.empty() && !sequential.empty()) {
          auto first = memory.detect(list.faults, remaining, sequential, options.threads);
          std::vector<int> left;
          for (size_t k = 0; k < remaining.size(); k++) {
            if (first[k] >= 0) done[remaining[k]] = 1, found++;
            else left.push_back(remaining[k]);
          }
          remaining.swap(left);
        }
        found_total += found;
        std::printf("generate: %zu memory patterns kept, %d faults detected by them (%.0f s)\n", sequential.size(),
                    found, seconds_since(start));
      }

      // Scan file order: six captures first, then a reset and a chip-select reset, so that a
      // short serial run of the first patterns applies every kind. The chain test goes to a file
      // of its own, since the shared format knows only captures and resets.
      std::vector<Pattern> chain_test;
      size_t head = std::min<size_t>(6, kept_capture.size());
      patterns.assign(kept_capture.begin(), kept_capture.begin() + head);
      for (int kind : {RESET, CS_RESET}) {
        for (auto &pattern : kept_fixed)
          if (pattern.kind == kind) {
            patterns.push_back(pattern);
            pattern.kind = -1;
            break;
          }
      }
      for (auto &pattern : kept_fixed) {
        if (pattern.kind == SHIFT) chain_test.push_back(pattern);
        else if (pattern.kind >= 0) patterns.push_back(pattern);
      }
      patterns.insert(patterns.end(), kept_capture.begin() + head, kept_capture.end());
      patterns.insert(patterns.end(), sequential.begin(), sequential.end());
      fill_expected_all(design, setup, simulator, memory, patterns);
      fill_expected(design, setup, simulator, chain_test);
      for (auto &pattern : chain_test) check_chain_shift(setup, pattern);
      write_patterns(options.patterns, options.netlist, design, setup, patterns);
      write_patterns(options.chain_patterns, options.netlist, design, setup, chain_test);
      std::printf("generate: %zu patterns written to %s and %zu to %s (%.1f s)\n", patterns.size(),
                  options.patterns.c_str(), chain_test.size(), options.chain_patterns.c_str(), seconds_since(start));
    }

    if (options.report.empty()) return 0;

    // GRADE
    // The file is read back and simulated again: its expected values must match the good
    // machine, and each fault is credited to the first kind that detects it in the order
    // chain test, resets, captures.
    auto graded = read_patterns(options.patterns, design, setup);
    auto chain_test = read_patterns(options.chain_patterns, design, setup);
    for (auto &pattern : graded)
      if (pattern.kind == SHIFT) throw Error(options.patterns + " holds a chain-test pattern");
    for (auto &pattern : chain_test)
      if (pattern.kind != SHIFT) throw Error(options.chain_patterns + " holds a pattern other than the chain test");
    graded.insert(graded.end(), chain_test.begin(), chain_test.end());
    auto expected = graded;
    fill_expected_all(design, setup, simulator, memory, expected);
    size_t mismatched = 0;
    std::string first;
    for (size_t n = 0; n < graded.size(); n++) {
      if (graded[n].unload == expected[n].unload && graded[n].outputs == expected[n].outputs) continue;
      if (++mismatched <= 10) first += (first.empty() ? "" : ", ") + std::string(kind_names[graded[n].kind]) + " " +
                                       std::to_string(n < graded.size() - chain_test.size() ? n : n - (graded.size() - chain_test.size()));
    }
    if (mismatched) throw Error(std::to_string(mismatched) + " patterns of " + options.patterns + " and " +
                                options.chain_patterns + " expect values that the good machine does not give (" +
                                first + ")");
    std::vector<int> kind_of(list.faults.size(), -1);
    std::vector<int> remaining(list.faults.size());
    for (size_t i = 0; i < remaining.size(); i++) remaining[i] = (int)i;
    Good good;
    for (int kind : {SHIFT, RESET, CS_RESET, CAPTURE}) {
      std::vector<const Pattern *> group;
      auto flush = [&]() {
        if (group.empty() || remaining.empty()) return;
        Block block = make_block(design, setup, group);
        simulator.good(block, good);
        auto masks = simulate_faults(simulator, list.faults, remaining, block, good, options.threads);
        std::vector<int> left;
        for (size_t k = 0; k < remaining.size(); k++) {
          if (masks[k]) kind_of[remaining[k]] = kind;
          else left.push_back(remaining[k]);
        }
        remaining.swap(left);
        group.clear();
      };
      for (auto &pattern : graded) {
        if (pattern.kind != kind) continue;
        group.push_back(&pattern);
        if (group.size() == 64) flush();
      }
      flush();
    }
    std::vector<Pattern> sequential;
    for (auto &pattern : graded)
      if (pattern.kind == MEMORY) sequential.push_back(pattern);
    GradeSummary summary;
    if (!sequential.empty() && !remaining.empty()) {
      auto first = memory.detect(list.faults, remaining, sequential, options.threads, &summary.memory);
      for (size_t k = 0; k < remaining.size(); k++)
        if (first[k] >= 0) kind_of[remaining[k]] = MEMORY;
    }
    std::ifstream sized(options.patterns, std::ios::binary | std::ios::ate);
    std::ifstream chain_sized(options.chain_patterns, std::ios::binary | std::ios::ate);
    summary.netlist = options.netlist;
    summary.patterns_path = options.patterns + " and " + options.chain_patterns;
    summary.pattern_bytes = (size_t)sized.tellg() + (size_t)chain_sized.tellg();
    for (auto &pattern : graded) summary.pattern_count[pattern.kind]++;
    summary.seed = options.seed;
    summary.target = options.target;
    summary.class_list = options.class_list;
    Analysis off = memories_off(design, analysis);
    for (size_t i = 0; i < list.faults.size(); i++) {
      if (kind_of[i] != MEMORY) continue;
      std::string name = untestable_class(design, off, list.faults[i]);
      summary.memory_by_class[name.empty() ? "none" : name]++;
    }
    bool pass = write_grade(options.report, design, list, kind_of, analysis, summary);
    std::printf("grade: %.1f s in all on %d threads\n", seconds_since(start), options.threads);
    return pass ? 0 : 1;
  } catch (const std::exception &error) {
    std::fprintf(stderr, "scan patterns: %s\n", error.what());
    return 2;
  }
}
