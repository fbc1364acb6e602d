#pragma once

#include <random>

#include "sim.h"

struct TopUpCount {
  int asked = 0, satisfied = 0, unsatisfied = 0, unknown = 0, skipped = 0;
  int in_event_cone = 0, too_large = 0;
};

// One capture pattern a fault from a solver's model of the fault's cone in phase Q, with the
// rest of the load and inputs random. The solver sees the same three-valued logic as the
// simulator but assumes every flop is clocked, so each pattern is fault-simulated before it
// counts.
std::vector<Pattern> top_up(const Design &design, const Simulator &simulator,
                            const std::vector<std::string> &inputs,
                            const std::vector<std::pair<std::string, int>> &held, const std::vector<Fault> &faults,
                            const std::vector<int> &targets, const std::string &solver, const std::string &work,
                            int threads, long long rlimit, uint64_t seed, TopUpCount &count);

// A net's value, or with flop set the opening of every clock gate on that flop's clock path,
// before capture edge frame + 1 of a memory pattern (frame 0 sees the load).
struct Objective {
  int net = -1;
  int flop = -1;
  int frame = 0;
  int value = 1;
};

// A load and inputs that meet every objective over several capture edges, in the simulator's
// three-valued logic, with the other bits random. The verdict is the solver's.
bool justify(const Design &design, const Simulator &simulator, const std::vector<std::string> &inputs,
             const std::vector<std::pair<std::string, int>> &held, const std::vector<Objective> &objectives,
             const std::string &solver, const std::string &path, long long rlimit, std::mt19937_64 &random,
             Pattern &pattern, std::string &verdict);
