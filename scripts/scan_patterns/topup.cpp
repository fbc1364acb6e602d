#include <algorithm>
#include <atomic>
#include <functional>
#include <cstdio>
#include <fstream>
#include <iterator>
#include <map>
#include <mutex>
#include <random>
#include <set>
#include <sstream>
#include <thread>

#include "topup.h"

namespace {

struct Pair {
  std::string zero, one;
};

const Pair known_zero{"true", "false"};
const Pair known_one{"false", "true"};
const Pair unknown{"false", "false"};

std::string all(const std::vector<std::string> &terms, const char *op) {
  if (terms.size() == 1) return terms[0];
  std::string text = std::string("(") + op;
  for (auto &term : terms) text += " " + term;
  return text + ")";
}

Pair run_program(const std::vector<int> &program, const std::vector<Pair> &in) {
  std::vector<Pair> stack;
  for (int op : program) {
    if (op >= 0) {
      stack.push_back(in[op]);
      continue;
    }
    if (op == OP_ZERO) { stack.push_back(known_zero); continue; }
    if (op == OP_ONE) { stack.push_back(known_one); continue; }
    if (op == OP_NOT) { std::swap(stack.back().zero, stack.back().one); continue; }
    Pair b = stack.back();
    stack.pop_back();
    Pair a = stack.back();
    if (op == OP_AND) a = {all({a.zero, b.zero}, "or"), all({a.one, b.one}, "and")};
    else if (op == OP_OR) a = {all({a.zero, b.zero}, "and"), all({a.one, b.one}, "or")};
    else a = {"(or (and " + a.zero + " " + b.zero + ") (and " + a.one + " " + b.one + "))",
              "(or (and " + a.zero + " " + b.one + ") (and " + a.one + " " + b.zero + "))"};
    stack.back() = a;
  }
  return stack.back();
}

Pair mux(const Pair &select, const Pair &low, const Pair &high) {
  std::string neither = "(and (not " + select.zero + ") (not " + select.one + "))";
  return {"(or (and " + select.one + " " + high.zero + ") (and " + select.zero + " " + low.zero + ") (and " + neither +
              " " + low.zero + " " + high.zero + "))",
          "(or (and " + select.one + " " + high.one + ") (and " + select.zero + " " + low.one + ") (and " + neither +
              " " + low.one + " " + high.one + "))"};
}

// Phase Q of a cell, as in the simulator's models.
Pair cell_formula(const Design &design, int gate, int output, const std::vector<Pair> &in) {
  const CellType &type = design.type_of(gate);
  switch (type.kind) {
    case Kind::ClockGate: {
      Pair enable{"(and " + in[1].zero + " " + in[2].zero + ")", "(or " + in[1].one + " " + in[2].one + ")"};
      Pair latch{"(or (and " + in[0].zero + " " + enable.zero + ") " + in[0].one + ")",
                 "(and " + in[0].zero + " " + enable.one + ")"};
      return {"(or " + in[0].zero + " " + latch.zero + ")", "(and " + in[0].one + " " + latch.one + ")"};
    }
    case Kind::Latch: {
      Pair held{"(and " + in[1].zero + " " + in[0].zero + ")", "(and " + in[1].zero + " " + in[0].one + ")"};
      return {"(or " + in[2].zero + " " + held.zero + ")", "(and " + in[2].one + " " + held.one + ")"};
    }
    default:
      return run_program(type.functions[output], in);
  }
}

// The clock gates between clk_core and a flop, following the input that the clock reaches.
std::vector<int> clock_gates(const Design &design, int flop) {
  std::vector<int> gates;
  int net = design.gates[flop].in[3];
  for (int depth = 0; net >= 0 && depth < 200; depth++) {
    int driver = design.nets[net].driver;
    if (driver < 0) break;
    const CellType &type = design.type_of(driver);
    if (type.kind == Kind::ClockGate) {
      gates.push_back(driver);
      net = design.gates[driver].in[0];
      continue;
    }
    if (!combinational(type.kind)) break;
    int next = -1;
    for (int in : design.gates[driver].in)
      if (in >= 0 && design.nets[in].cone) {
        next = in;
        break;
      }
    net = next;
  }
  return gates;
}

struct Job {
  std::string text;
  int reason = 0;  // 1: event cone, 2: too large
  std::vector<std::pair<std::string, std::pair<int, int>>> variables;  // name, (0 load / 1 input, index)
  bool skipped = false;
};

Job build(const Design &design, const Simulator &simulator, const std::vector<std::string> &inputs,
          const std::map<int, int> &held, const std::map<int, int> &input_of, const Fault &fault) {
  Job job;
  const Gate &site = design.gates[fault.gate];
  Kind site_kind = design.type_of(fault.gate).kind;
  bool flop_site = site_kind == Kind::ScanFlop;
  const std::string &pin_name = fault.output ? design.type_of(fault.gate).outputs[fault.pin]
                                             : design.type_of(fault.gate).inputs[fault.pin];
  bool gate_enable = site_kind == Kind::ClockGate && !fault.output && fault.pin > 0;
  if (site.cone && !gate_enable) job.reason = 1;
  if ((site.cone && !gate_enable) || (site_kind != Kind::ScanFlop && !combinational(site_kind)) ||
      (flop_site && (pin_name == "CLK" || pin_name == "RESET_B"))) {
    job.skipped = true;
    return job;
  }

  // FORWARD CONE
  std::vector<char> forward(design.nets.size(), 0);
  std::vector<int> stack;
  std::vector<int> observed_flops, observed_ports;
  if (flop_site) {
    observed_flops.push_back(fault.gate);
    if (fault.output && site.out[0] >= 0) forward[site.out[0]] = 1, stack.push_back(site.out[0]);
  } else {
    for (int net : site.out)
      if (net >= 0 && !forward[net]) forward[net] = 1, stack.push_back(net);
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (simulator.is_output[net]) observed_ports.push_back(net);
    for (auto &load : design.nets[net].loads) {
      Kind kind = design.type_of(load.first).kind;
      if (kind == Kind::ScanFlop) {
        const std::string &name = design.type_of(load.first).inputs[load.second];
        if (name == "D" || name == "SCD" || name == "SCE" || name == "CLK") observed_flops.push_back(load.first);
      } else if (combinational(kind)) {
        for (int out : design.gates[load.first].out)
          if (out >= 0 && !forward[out]) forward[out] = 1, stack.push_back(out);
      }
    }
  }
  std::sort(observed_flops.begin(), observed_flops.end());
  observed_flops.erase(std::unique(observed_flops.begin(), observed_flops.end()), observed_flops.end());
  if (observed_flops.empty() && observed_ports.empty()) {
    job.skipped = true;
    return job;
  }

  // SUPPORT
  std::vector<char> needed(design.nets.size(), 0);
  std::vector<int> nets;
  auto need = [&](int net) {
    if (net >= 0 && !needed[net]) needed[net] = 1, stack.push_back(net);
  };
  std::map<int, std::vector<int>> gates_of;
  for (int flop : observed_flops) {
    for (int p = 0; p < 3; p++) need(design.gates[flop].in[p]);
    if (design.gates[flop].out[0] < 0) continue;
    gates_of[flop] = clock_gates(design, flop);
    if (gates_of[flop].empty()) continue;
    need(design.gates[flop].out[0]);
    for (int gate : gates_of[flop]) need(design.gates[gate].in[1]), need(design.gates[gate].in[2]);
  }
  for (int net : observed_ports) need(net);
  if (!flop_site)
    for (int net : site.in) need(net);
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    nets.push_back(net);
    int driver = design.nets[net].driver;
    if (driver >= 0 && combinational(design.type_of(driver).kind))
      for (int in : design.gates[driver].in) need(in);
    if (nets.size() > 60000) {
      job.skipped = true;
      job.reason = 2;
      return job;
    }
  }
  std::sort(nets.begin(), nets.end(), [&](int a, int b) {
    int la = design.nets[a].driver < 0 ? 0 : design.gates[design.nets[a].driver].level;
    int lb = design.nets[b].driver < 0 ? 0 : design.gates[design.nets[b].driver].level;
    return la < lb;
  });

  // FORMULAS
  std::ostringstream text;
  auto name = [](const char *prefix, int net) { return std::string(prefix) + std::to_string(net); };
  auto good = [&](int net) { return net < 0 ? unknown : Pair{name("gz", net), name("go", net)}; };
  auto faulty = [&](int net) {
    return net < 0 ? unknown : forward[net] ? Pair{name("fz", net), name("fo", net)} : good(net);
  };
  const Pair forced = fault.value ? known_one : known_zero;
  for (int net : nets) {
    int driver = design.nets[net].driver;
    Pair value = unknown;
    std::string variable;
    if (driver < 0) {
      auto fixed = held.find(net);
      auto input = input_of.find(net);
      if (fixed != held.end()) value = fixed->second ? known_one : known_zero;
      else if (input != input_of.end()) {
        variable = "i" + std::to_string(input->second);
        job.variables.push_back({variable, {1, input->second}});
      }
    } else {
      Kind kind = design.type_of(driver).kind;
      if (kind == Kind::ScanFlop) {
        variable = "l" + std::to_string(simulator.scan_index[driver]);
        job.variables.push_back({variable, {0, simulator.scan_index[driver]}});
      } else if (combinational(kind)) {
        std::vector<Pair> in;
        for (int p : design.gates[driver].in) in.push_back(good(p));
        value = cell_formula(design, driver, design.nets[net].driver_pin, in);
      }
    }
    if (!variable.empty()) {
      text << "(declare-const " << variable << " Bool)\n";
      value = {"(not " + variable + ")", variable};
    }
    text << "(define-fun " << name("gz", net) << " () Bool " << value.zero << ")\n";
    text << "(define-fun " << name("go", net) << " () Bool " << value.one << ")\n";
  }
  for (int net : nets) {
    if (!forward[net]) continue;
    int driver = design.nets[net].driver;
    Pair value;
    if (fault.output && driver == fault.gate) {
      value = forced;
    } else {
      std::vector<Pair> in;
      const Gate &gate = design.gates[driver];
      for (size_t p = 0; p < gate.in.size(); p++)
        in.push_back(!fault.output && driver == fault.gate && (int)p == fault.pin ? forced : faulty(gate.in[p]));
      value = cell_formula(design, driver, design.nets[net].driver_pin, in);
    }
    text << "(define-fun " << name("fz", net) << " () Bool " << value.zero << ")\n";
    text << "(define-fun " << name("fo", net) << " () Bool " << value.one << ")\n";
  }

  // DETECTION
  std::vector<std::string> terms;
  auto differ = [](const Pair &a, const Pair &b) {
    return "(or (and " + a.zero + " " + b.one + ") (and " + a.one + " " + b.zero + "))";
  };
  for (int net : observed_ports) terms.push_back(differ(good(net), faulty(net)));
  // A flop behind clock gates takes its data only where every gate's GATE or SCE is 1 before
  // the edge, and keeps its load elsewhere.
  auto enable = [&](int flop, bool with_fault) {
    std::vector<std::string> zero, one;
    for (int gate : gates_of[flop]) {
      Pair pins[2];
      for (int p = 1; p < 3; p++) {
        int net = design.gates[gate].in[p];
        pins[p - 1] = with_fault && gate == fault.gate && !fault.output && fault.pin == p
                          ? forced
                          : (with_fault ? faulty(net) : good(net));
      }
      zero.push_back("(and " + pins[0].zero + " " + pins[1].zero + ")");
      one.push_back("(or " + pins[0].one + " " + pins[1].one + ")");
    }
    return Pair{all(zero, "or"), all(one, "and")};
  };
  for (int flop : observed_flops) {
    const Gate &gate = design.gates[flop];
    Pair good_value = mux(good(gate.in[2]), good(gate.in[0]), good(gate.in[1]));
    Pair faulty_value;
    if (flop == fault.gate && fault.output) {
      faulty_value = forced;
    } else {
      Pair pins[3];
      for (int p = 0; p < 3; p++)
        pins[p] = flop == fault.gate && !fault.output && fault.pin == p ? forced : faulty(gate.in[p]);
      faulty_value = mux(pins[2], pins[0], pins[1]);
    }
    if (!gates_of[flop].empty()) {
      Pair old = good(gate.out[0]);
      good_value = mux(enable(flop, false), old, good_value);
      if (!(flop == fault.gate && fault.output)) faulty_value = mux(enable(flop, true), old, faulty_value);
    }
    terms.push_back(differ(good_value, faulty_value));
  }
  text << "(assert " << all(terms, "or") << ")\n(check-sat)\n";
  if (!job.variables.empty()) {
    text << "(get-value (";
    for (auto &variable : job.variables) text << " " << variable.first;
    text << "))\n";
  }
  job.text = text.str();
  return job;
}

}  // namespace

std::vector<Pattern> top_up(const Design &design, const Simulator &simulator,
                            const std::vector<std::string> &inputs,
                            const std::vector<std::pair<std::string, int>> &held_ports,
                            const std::vector<Fault> &faults, const std::vector<int> &targets,
                            const std::string &solver, const std::string &work, int threads, long long rlimit,
                            uint64_t seed, TopUpCount &count) {
  std::map<int, int> held, input_of;
  for (auto &item : held_ports) held[design.net(item.first)] = item.second;
  for (const char *constant : {"<zero>", "<one>"})
    if (design.net(constant) >= 0) held[design.net(constant)] = constant[1] == 'o';
  for (size_t i = 0; i < inputs.size(); i++) input_of[design.net(inputs[i])] = (int)i;

  std::vector<std::pair<int, Pattern>> found;
  std::string failure;
  std::atomic<bool> failed{false};
  std::mutex lock;
  std::atomic<size_t> next{0};
  std::function<void(int)> solve = [&](int thread) {
    std::string path = work + "/topup_" + std::to_string(thread) + ".smt2";
    for (;;) {
      if (failed) return;
      size_t k = next++;
      if (k >= targets.size()) return;
      Job job = build(design, simulator, inputs, held, input_of, faults[targets[k]]);
      if (job.skipped) {
        std::lock_guard<std::mutex> guard(lock);
        count.skipped++;
        count.in_event_cone += job.reason == 1;
        count.too_large += job.reason == 2;
        continue;
      }
      {
        std::ofstream file(path);
        file << "(set-option :rlimit " << rlimit << ")\n" << job.text;
        if (!file) throw Error("cannot write " + path);
      }
      std::string command = solver + " -smt2 " + path + " 2>&1";
      FILE *pipe = popen(command.c_str(), "r");
      if (!pipe) throw Error("cannot run " + solver);
      std::string output;
      char buffer[4096];
      while (fgets(buffer, sizeof buffer, pipe)) output += buffer;
      int status = pclose(pipe);
      std::istringstream lines(output);
      std::string verdict;
      std::getline(lines, verdict);
      std::lock_guard<std::mutex> guard(lock);
      count.asked++;
      if (verdict == "unsat") {
        count.unsatisfied++;
        continue;
      }
      if (verdict != "sat") {
        if (verdict != "unknown")
          throw Error("the solver failed on " + path + ": " + verdict + " (exit " + std::to_string(status) + ")");
        count.unknown++;
        continue;
      }
      count.satisfied++;
      std::mt19937_64 random(seed + targets[k]);
      Pattern pattern;
      pattern.kind = CAPTURE;
      pattern.load.resize(simulator.scan.size());
      for (auto &bit : pattern.load) bit = random() & 1;
      pattern.inputs.resize(inputs.size());
      for (auto &bit : pattern.inputs) bit = random() & 1;
      std::string rest((std::istreambuf_iterator<char>(lines)), std::istreambuf_iterator<char>());
      for (auto &variable : job.variables) {
        size_t at = rest.find("(" + variable.first + " ");
        if (at == std::string::npos) throw Error("the solver's model lacks " + variable.first);
        bool value = rest.compare(at + variable.first.size() + 2, 4, "true") == 0;
        (variable.second.first == 0 ? pattern.load : pattern.inputs)[variable.second.second] = value;
      }
      found.push_back({(int)k, pattern});
    }
  };
  auto worker = [&](int thread) {
    try {
      solve(thread);
    } catch (const std::exception &error) {
      std::lock_guard<std::mutex> guard(lock);
      failure = error.what();
      failed = true;
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(worker, t);
  for (auto &thread : pool) thread.join();
  if (!failure.empty()) throw Error(failure);

  // Patterns in the order of their faults, whichever thread found them.
  std::sort(found.begin(), found.end(), [](auto &a, auto &b) { return a.first < b.first; });
  std::vector<Pattern> patterns;
  for (auto &item : found) patterns.push_back(std::move(item.second));
  return patterns;
}

// MEMORY PATTERNS
// The cones of the objectives are unrolled over the frames: a scan flop after frame k takes
// its data where every clock gate on its clock path has GATE or SCE at 1 in frame k, and keeps
// its value elsewhere. Frame 0 reads the load; inputs hold through all frames.
bool justify(const Design &design, const Simulator &simulator, const std::vector<std::string> &inputs,
             const std::vector<std::pair<std::string, int>> &held_ports, const std::vector<Objective> &objectives,
             const std::string &solver, const std::string &path, long long rlimit, std::mt19937_64 &random,
             Pattern &pattern, std::string &verdict) {
  std::map<int, int> held, input_of;
  for (auto &item : held_ports) held[design.net(item.first)] = item.second;
  for (const char *constant : {"<zero>", "<one>"})
    if (design.net(constant) >= 0) held[design.net(constant)] = constant[1] == 'o';
  for (size_t i = 0; i < inputs.size(); i++) input_of[design.net(inputs[i])] = (int)i;

  std::ostringstream text;
  text << "(set-option :rlimit " << rlimit << ")\n";
  std::map<std::pair<int, int>, Pair> named;
  std::vector<std::pair<std::string, std::pair<int, int>>> variables;
  std::set<std::string> declared;
  std::map<int, std::vector<int>> gates_of;
  auto declare = [&](const std::string &name, int what, int index) {
    if (declared.insert(name).second) {
      text << "(declare-const " << name << " Bool)\n";
      variables.push_back({name, {what, index}});
    }
    return Pair{"(not " + name + ")", name};
  };

  std::function<Pair(int, int)> value;
  auto open = [&](int flop, int frame) {
    if (!gates_of.count(flop)) gates_of[flop] = clock_gates(design, flop);
    std::vector<std::string> zero, one;
    for (int gate : gates_of[flop]) {
      Pair enable = value(design.gates[gate].in[1], frame), test = value(design.gates[gate].in[2], frame);
      zero.push_back("(and " + enable.zero + " " + test.zero + ")");
      one.push_back("(or " + enable.one + " " + test.one + ")");
    }
    if (one.empty()) return known_one;
    return Pair{all(zero, "or"), all(one, "and")};
  };
  value = [&](int net, int frame) -> Pair {
    if (net < 0) return unknown;
    auto found = named.find({net, frame});
    if (found != named.end()) return found->second;
    int driver = design.nets[net].driver;
    Pair result = unknown;
    if (driver < 0) {
      auto fixed = held.find(net);
      auto input = input_of.find(net);
      if (fixed != held.end()) result = fixed->second ? known_one : known_zero;
      else if (input != input_of.end()) result = declare("i" + std::to_string(input->second), 1, input->second);
    } else {
      Kind kind = design.type_of(driver).kind;
      const Gate &gate = design.gates[driver];
      if (combinational(kind)) {
        std::vector<Pair> in;
        for (int p : gate.in) in.push_back(value(p, frame));
        result = cell_formula(design, driver, design.nets[net].driver_pin, in);
      } else if (kind == Kind::ScanFlop && simulator.scan_index[driver] >= 0) {
        if (frame == 0) {
          result = declare("l" + std::to_string(simulator.scan_index[driver]), 0, simulator.scan_index[driver]);
        } else {
          Pair data = mux(value(gate.in[2], frame - 1), value(gate.in[0], frame - 1), value(gate.in[1], frame - 1));
          Pair enable = open(driver, frame - 1);
          result = enable.one == "true" ? data : mux(enable, value(net, frame - 1), data);
        }
      }
    }
    std::string base = std::to_string(net) + "_" + std::to_string(frame);
    text << "(define-fun z" << base << " () Bool " << result.zero << ")\n";
    text << "(define-fun o" << base << " () Bool " << result.one << ")\n";
    Pair name{"z" + base, "o" + base};
    named[{net, frame}] = name;
    return name;
  };

  std::vector<std::string> goals;
  for (auto &objective : objectives) {
    Pair reached = objective.flop >= 0 ? open(objective.flop, objective.frame) : value(objective.net, objective.frame);
    goals.push_back(objective.value ? reached.one : reached.zero);
  }
  text << "(assert " << all(goals, "and") << ")\n(check-sat)\n";
  if (!variables.empty()) {
    text << "(get-value (";
    for (auto &variable : variables) text << " " << variable.first;
    text << "))\n";
  }
  {
    std::ofstream file(path);
    file << text.str();
    if (!file) throw Error("cannot write " + path);
  }
  FILE *pipe = popen((solver + " -smt2 " + path + " 2>&1").c_str(), "r");
  if (!pipe) throw Error("cannot run " + solver);
  std::string output;
  char buffer[4096];
  while (fgets(buffer, sizeof buffer, pipe)) output += buffer;
  int status = pclose(pipe);
  std::istringstream lines(output);
  std::getline(lines, verdict);
  if (verdict != "sat" && verdict != "unsat" && verdict != "unknown")
    throw Error("the solver failed on " + path + ": " + verdict + " (exit " + std::to_string(status) + ")");

  pattern.load.resize(simulator.scan.size());
  for (auto &bit : pattern.load) bit = random() & 1;
  pattern.inputs.resize(inputs.size());
  for (auto &bit : pattern.inputs) bit = random() & 1;
  if (verdict != "sat") return false;
  std::string rest((std::istreambuf_iterator<char>(lines)), std::istreambuf_iterator<char>());
  for (auto &variable : variables) {
    size_t at = rest.find("(" + variable.first + " ");
    if (at == std::string::npos) throw Error("the solver's model lacks " + variable.first);
    bool bit = rest.compare(at + variable.first.size() + 2, 4, "true") == 0;
    (variable.second.first == 0 ? pattern.load : pattern.inputs)[variable.second.second] = bit;
  }
  return true;
}
