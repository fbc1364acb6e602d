#include "sim.h"

const char *const kind_names[kKinds] = {"capture", "reset", "cs_reset", "shift", "memory"};

namespace {

const V X{0, 0};

V mux(V select, V low, V high) {
  return v_select(select.one, high, v_select(select.zero, low, v_merge(low, high)));
}

// A latch-based gate is transparent while its clock is low. A clock stuck high never opens
// the latch, so its state is unknown but constant and no edge can pass: take it as 0.
V gate_latch_q(V clk, V enable) { return v_select(clk.zero, enable, v_select(clk.one, v_const(0), X)); }

V apply_reset(V value, V reset_q, V reset_e) {
  uint64_t active = reset_q.zero | reset_e.zero;
  uint64_t inactive = reset_q.one & reset_e.one;
  return v_select(active, v_const(0), v_select(inactive, value, v_merge(value, v_const(0))));
}

}  // namespace

// GATE MODELS
// q and e hold the gate's inputs in phase Q and E. Phase 0 is Q and reads q only.
V evaluate_output(const Design &design, int gate, int output, int phase, const V *q, const V *e) {
  const CellType &type = design.type_of(gate);
  const V *in = phase == 0 ? q : e;
  switch (type.kind) {
    case Kind::Comb:
    case Kind::PadIn:
    case Kind::PadOut:
    case Kind::Assign:
      return run_function(type.functions[output], in);
    case Kind::ClockGate: {  // CLK GATE SCE
      V latch_q = gate_latch_q(q[0], v_or(q[1], q[2]));
      if (phase == 0) return v_and(q[0], latch_q);
      V enable_e = v_or(e[1], e[2]);
      V latch_e = v_select(e[0].one, latch_q, v_select(e[0].zero, enable_e, v_merge(latch_q, enable_e)));
      return v_and(e[0], latch_e);
    }
    case Kind::Latch: {  // D GATE_N RESET_B
      V held_q = v_select(q[1].zero, q[0], X);
      held_q = apply_reset(held_q, q[2], q[2]);
      if (phase == 0) return held_q;
      V held_e = v_select(e[1].zero, e[0], v_select(e[1].one, held_q, v_merge(e[0], held_q)));
      return apply_reset(held_e, q[2], e[2]);
    }
    default:
      throw Error("gate " + design.gates[gate].name + " is not combinational");
  }
}

// The flop samples its phase-Q data on a rising edge between the phases, and an active
// reset in either phase clears it.
V flop_next(const Design &design, int gate, V old, const V *q, const V *e) {
  const CellType &type = design.type_of(gate);
  V data, clk_q, clk_e, reset_q, reset_e;
  if (type.kind == Kind::ScanFlop) {  // D SCD SCE CLK RESET_B
    data = mux(q[2], q[0], q[1]);
    clk_q = q[3], clk_e = e[3], reset_q = q[4], reset_e = e[4];
  } else {  // D CLK RESET_B
    data = q[0];
    clk_q = q[1], clk_e = e[1], reset_q = q[2], reset_e = e[2];
  }
  uint64_t edge = clk_q.zero & clk_e.one;
  uint64_t still = clk_q.one | clk_e.zero;
  V value = v_select(edge, data, v_select(still, old, v_merge(data, old)));
  return apply_reset(value, reset_q, reset_e);
}

Simulator::Simulator(const Design &design_, const std::vector<int> &scan_flops)
    : design(design_), scan(scan_flops) {
  scan_index.assign(design.gates.size(), -1);
  for (size_t i = 0; i < scan.size(); i++) scan_index[scan[i]] = (int)i;
  is_output.assign(design.nets.size(), 0);
  for (auto &port : design.output_ports) is_output[design.net(port)] = 1;
}

void Simulator::make_contexts(int count) {
  contexts.resize(count);
  for (auto &context : contexts) {
    size_t nets = design.nets.size(), gates = design.gates.size();
    context.fq.assign(nets, X);
    context.fe.assign(nets, X);
    context.mark_q.assign(nets, 0);
    context.mark_e.assign(nets, 0);
    context.queued_q.assign(gates, 0);
    context.queued_e.assign(gates, 0);
    context.touched_mark.assign(gates, 0);
    context.buckets.assign(design.levels + 1, {});
  }
}

// GOOD MACHINE
void Simulator::good(const Block &block, Good &result) const {
  size_t nets = design.nets.size();
  result.q.assign(nets, X);
  for (size_t n = 0; n < nets; n++)
    if (design.nets[n].driver < 0) result.q[n] = block.port_q[n];
  for (size_t i = 0; i < scan.size(); i++) {
    int net = design.gates[scan[i]].out[0];
    if (net >= 0) result.q[net] = block.load[i];
  }
  V in_q[512], in_e[512];
  for (int g : design.order) {
    const Gate &gate = design.gates[g];
    for (size_t p = 0; p < gate.in.size(); p++) in_q[p] = gate.in[p] < 0 ? X : result.q[gate.in[p]];
    for (size_t o = 0; o < gate.out.size(); o++)
      if (gate.out[o] >= 0) result.q[gate.out[o]] = evaluate_output(design, g, (int)o, 0, in_q, in_q);
  }
  result.e = result.q;
  for (size_t n = 0; n < nets; n++)
    if (design.nets[n].driver < 0 && design.nets[n].cone) result.e[n] = block.port_e[n];
  for (int g : design.order) {
    const Gate &gate = design.gates[g];
    if (!gate.cone) continue;
    for (size_t p = 0; p < gate.in.size(); p++) {
      in_q[p] = gate.in[p] < 0 ? X : result.q[gate.in[p]];
      in_e[p] = gate.in[p] < 0 ? X : result.e[gate.in[p]];
    }
    for (size_t o = 0; o < gate.out.size(); o++)
      if (gate.out[o] >= 0) result.e[gate.out[o]] = evaluate_output(design, g, (int)o, 1, in_q, in_e);
  }
  result.next.assign(scan.size(), X);
  for (size_t i = 0; i < scan.size(); i++) {
    const Gate &gate = design.gates[scan[i]];
    for (size_t p = 0; p < gate.in.size(); p++) {
      in_q[p] = gate.in[p] < 0 ? X : result.q[gate.in[p]];
      in_e[p] = gate.in[p] < 0 ? X : result.e[gate.in[p]];
    }
    result.next[i] = flop_next(design, scan[i], block.load[i], in_q, in_e);
  }
}

// FAULTY MACHINE
// Only what differs from the good machine is kept, in overlays marked with the context's
// stamp. Gates are visited by level from the fault site, first in phase Q and then, for the
// event cone, in phase E.
uint64_t Simulator::detect(const Fault &fault, const Block &block, const Good &good, int index) const {
  Context &c = contexts[index];
  c.stamp++;
  if (c.stamp == 0) {
    std::fill(c.mark_q.begin(), c.mark_q.end(), 0);
    std::fill(c.mark_e.begin(), c.mark_e.end(), 0);
    std::fill(c.queued_q.begin(), c.queued_q.end(), 0);
    std::fill(c.queued_e.begin(), c.queued_e.end(), 0);
    std::fill(c.touched_mark.begin(), c.touched_mark.end(), 0);
    c.stamp = 1;
  }
  const uint32_t stamp = c.stamp;
  c.changed_q.clear();
  c.touched.clear();
  const V forced = v_const(fault.value);
  const std::vector<Gate> &gates = design.gates;
  const std::vector<Net> &nets = design.nets;

  auto value_q = [&](int net) { return c.mark_q[net] == stamp ? c.fq[net] : good.q[net]; };
  auto value_e = [&](int net) {
    if (c.mark_e[net] == stamp) return c.fe[net];
    if (c.mark_q[net] == stamp && !nets[net].cone) return c.fq[net];
    return good.e[net];
  };
  auto pin_q = [&](int g, int p) {
    if (!fault.output && fault.gate == g && fault.pin == p) return forced;
    int net = gates[g].in[p];
    return net < 0 ? X : value_q(net);
  };
  auto pin_e = [&](int g, int p) {
    if (!fault.output && fault.gate == g && fault.pin == p) return forced;
    int net = gates[g].in[p];
    return net < 0 ? X : value_e(net);
  };
  auto touch = [&](int g) {
    if (c.touched_mark[g] != stamp) {
      c.touched_mark[g] = stamp;
      c.touched.push_back(g);
    }
  };
  int low = design.levels, high = 0;
  auto schedule = [&](int g, std::vector<uint32_t> &queued) {
    Kind kind = design.type_of(g).kind;
    if (kind == Kind::ScanFlop) {
      touch(g);
    } else if (combinational(kind) && queued[g] != stamp) {
      queued[g] = stamp;
      int level = gates[g].level;
      c.buckets[level].push_back(g);
      low = std::min(low, level);
      high = std::max(high, level);
    }
  };

  auto set_q = [&](int net, V value) {
    if (v_same(value, value_q(net))) return;
    if (c.mark_q[net] != stamp) c.changed_q.push_back(net);
    c.mark_q[net] = stamp;
    c.fq[net] = value;
    for (auto &load : nets[net].loads) schedule(load.first, c.queued_q);
  };
  auto set_e = [&](int net, V value) {
    if (v_same(value, value_e(net))) return;
    c.mark_e[net] = stamp;
    c.fe[net] = value;
    for (auto &load : nets[net].loads) {
      if (gates[load.first].cone || design.type_of(load.first).kind == Kind::ScanFlop)
        schedule(load.first, c.queued_e);
    }
  };

  auto run = [&](int phase) {
    V in_q[512], in_e[512];
    for (int level = low; level <= high; level++) {
      auto &bucket = c.buckets[level];
      for (size_t k = 0; k < bucket.size(); k++) {
        int g = bucket[k];
        const Gate &gate = gates[g];
        for (size_t p = 0; p < gate.in.size(); p++) {
          in_q[p] = pin_q(g, (int)p);
          if (phase) in_e[p] = pin_e(g, (int)p);
        }
        for (size_t o = 0; o < gate.out.size(); o++) {
          int net = gate.out[o];
          if (net < 0) continue;
          V value = (fault.output && fault.gate == g && fault.pin == (int)o)
                        ? forced
                        : evaluate_output(design, g, (int)o, phase, in_q, in_e);
          if (phase == 0) set_q(net, value);
          else set_e(net, value);
        }
      }
      bucket.clear();
    }
    low = design.levels;
    high = 0;
  };

  // PHASE Q
  const Gate &site = gates[fault.gate];
  Kind site_kind = design.type_of(fault.gate).kind;
  if (site_kind == Kind::ScanFlop) touch(fault.gate);
  if (fault.output) {
    int net = site.out[fault.pin];
    if (net >= 0) set_q(net, forced);
  } else {
    schedule(fault.gate, c.queued_q);
  }
  run(0);

  // PHASE E
  for (int net : c.changed_q)
    for (auto &load : nets[net].loads)
      if (gates[load.first].cone) schedule(load.first, c.queued_e);
  if (fault.output) {
    int net = site.out[fault.pin];
    if (net >= 0 && nets[net].cone) set_e(net, forced);
  } else if (site.cone) {
    schedule(fault.gate, c.queued_e);
  }
  run(1);

  // OBSERVATION
  uint64_t detected = 0;
  for (int net : c.changed_q)
    if (is_output[net]) detected |= v_differ(good.q[net], c.fq[net]);
  V in_q[8], in_e[8];
  for (int g : c.touched) {
    int slot = scan_index[g];
    if (slot < 0) continue;
    V observed;
    if (fault.output && fault.gate == g) {
      observed = forced;
    } else {
      const Gate &gate = gates[g];
      for (size_t p = 0; p < gate.in.size(); p++) {
        in_q[p] = pin_q(g, (int)p);
        in_e[p] = pin_e(g, (int)p);
      }
      observed = flop_next(design, g, block.load[slot], in_q, in_e);
    }
    detected |= v_differ(good.next[slot], observed);
  }
  return detected & block.valid;
}
