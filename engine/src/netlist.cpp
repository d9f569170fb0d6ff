#include "netlist.h"

#include <algorithm>
#include <set>

#include "error.h"

namespace sdp {

void checkLibertyCoverage(const Snapshot& snapshot, const Liberty& liberty) {
  std::set<std::string> corners;
  for (auto& ref : snapshot.liberty) corners.insert(ref.corner);
  std::vector<const Master*> masters;
  for (auto& master : snapshot.masters) masters.push_back(&master);
  std::sort(masters.begin(), masters.end(),
            [](const Master* a, const Master* b) { return a->name < b->name; });
  for (const Master* master : masters) {
    if (master->physicalOnly()) continue;
    if (corners.empty())
      throw Error(4, "logic master " + master->name + " has no Liberty cell (no Liberty files)");
    for (auto& corner : corners) {
      if (!liberty.hasCell(corner, master->name))
        throw Error(4, "logic master " + master->name + " has no Liberty cell in corner " + corner);
    }
  }
}

namespace {

// value of a one-variable function at 0 and at 1
bool unaryKind(const Function& function, bool& inverted) {
  if (function.variables().size() != 1) return false;
  bool low = function.evaluate(std::vector<bool>{false});
  bool high = function.evaluate(std::vector<bool>{true});
  if (low == high) return false;
  inverted = low;
  return true;
}

// master pin that carries a function variable; banked names go to a member
int variablePin(const Master& master, const LibCell& lib, const std::string& variable,
                int member) {
  int direct = lib.findPin(variable);
  if (direct >= 0 && lib.pins[direct].member < 0) {
    auto found = master.pinIndex.find(variable);
    return found == master.pinIndex.end() ? -1 : found->second;
  }
  for (auto& pin : lib.pins) {
    if (pin.group == variable && pin.member == member) {
      auto found = master.pinIndex.find(pin.name);
      return found == master.pinIndex.end() ? -1 : found->second;
    }
  }
  return -1;
}

void markPins(const Master& master, const LibCell& lib, const Function& function, int width,
              PinRole role, MasterModel& model) {
  for (auto& variable : function.variables()) {
    for (int member = 0; member < width; ++member) {
      int pin = variablePin(master, lib, variable, member);
      if (pin >= 0) model.pinRoles[pin] = role;
    }
  }
}

void buildRegister(const Master& master, const LibCell& lib, MasterModel& model) {
  for (auto& group : lib.sequentials) {
    markPins(master, lib, group.clockedOn, group.width, PinRole::Clock, model);
    markPins(master, lib, group.clear, group.width, PinRole::Reset, model);
    markPins(master, lib, group.preset, group.width, PinRole::Reset, model);
  }
  for (auto& group : lib.sequentials) {
    // the first next-state variable that the function can pass is the data pin
    const Function& next = group.nextState;
    size_t count = next.variables().size();
    int data = -1;
    bool dataInverted = false;
    for (size_t v = 0; v < count && data < 0; ++v) {
      for (uint32_t others = 0; others < (1u << count) && data < 0; ++others) {
        std::vector<bool> values(count);
        for (size_t i = 0; i < count; ++i) values[i] = (others >> i) & 1;
        values[v] = false;
        bool low = next.evaluate(values);
        values[v] = true;
        bool high = next.evaluate(values);
        if (low != high) {
          data = static_cast<int>(v);
          dataInverted = low;
        }
      }
    }
    for (int member = 0; member < group.width; ++member) {
      StorageBit bit;
      if (data >= 0) bit.data = variablePin(master, lib, next.variables()[data], member);
      bit.dataInverted = dataInverted;
      for (size_t v = 0; v < count; ++v) {
        int pin = variablePin(master, lib, next.variables()[v], member);
        if (pin >= 0 && static_cast<int>(v) != data) bit.otherData.push_back(pin);
        if (pin >= 0 && model.pinRoles[pin] == PinRole::Unused) model.pinRoles[pin] = PinRole::Data;
      }
      for (size_t p = 0; p < master.pins.size(); ++p) {
        int libPin = model.libPins[p];
        if (libPin < 0) continue;
        const LibPin& pin = lib.pins[libPin];
        if (pin.direction != LibDirection::Output && pin.direction != LibDirection::Inout)
          continue;
        if (group.width > 1 && pin.member != member) continue;
        const auto& variables = pin.function.variables();
        if (variables.size() != 1) continue;
        if (variables[0] == group.state)
          bit.outputs.push_back({static_cast<int>(p), false});
        else if (variables[0] == group.stateInverted)
          bit.outputs.push_back({static_cast<int>(p), true});
        else
          continue;
        bool inverted = false;
        if (!unaryKind(pin.function, inverted)) continue;
        if (inverted) bit.outputs.back().second = !bit.outputs.back().second;
      }
      model.storage.push_back(bit);
    }
  }
  for (size_t p = 0; p < master.pins.size(); ++p) {
    if (model.pinRoles[p] != PinRole::Unused) continue;
    int libPin = model.libPins[p];
    if (libPin < 0) continue;
    LibDirection direction = lib.pins[libPin].direction;
    if (direction == LibDirection::Output || direction == LibDirection::Inout)
      model.pinRoles[p] = PinRole::Output;
    else if (direction == LibDirection::Input)
      model.pinRoles[p] = PinRole::Data;
  }
}

void buildLogic(const Master& master, const LibCell& lib, MasterModel& model) {
  bool opaque = lib.statetable || lib.memory;
  for (size_t p = 0; p < master.pins.size(); ++p) {
    int libPin = model.libPins[p];
    if (libPin < 0) continue;
    const LibPin& pin = lib.pins[libPin];
    if (pin.clock) {
      opaque = true;
      model.pinRoles[p] = PinRole::Clock;
      continue;
    }
    if (pin.direction == LibDirection::Input) {
      model.pinRoles[p] = PinRole::Data;
    } else if (pin.direction == LibDirection::Output || pin.direction == LibDirection::Inout) {
      model.pinRoles[p] = PinRole::Output;
      if (pin.function.empty()) {
        opaque = true;
        continue;
      }
      OutputFunction output;
      output.pin = static_cast<int>(p);
      output.function = &pin.function;
      for (auto& variable : pin.function.variables()) {
        auto found = master.pinIndex.find(variable);
        if (found == master.pinIndex.end() || lib.findPin(variable) < 0) {
          opaque = true;
          break;
        }
        output.inputs.push_back(found->second);
      }
      model.functions.push_back(output);
    }
  }
  if (opaque) {
    model.role = CellRole::Opaque;
    model.functions.clear();
    return;
  }
  if (model.inputs.empty() && model.functions.size() == 1 &&
      model.functions[0].function->variables().empty()) {
    model.role = CellRole::Constant;
    model.constant = model.functions[0].function->evaluate(std::vector<bool>{}) ? 1 : 0;
    return;
  }
  model.role = CellRole::Logic;
  if (model.inputs.size() == 1 && model.functions.size() == 1) {
    bool inverted = false;
    if (unaryKind(*model.functions[0].function, inverted)) {
      model.buffer = !inverted;
      model.inverter = inverted;
    }
  }
}

}  // namespace

Netlist::Netlist(const Snapshot& snapshot, const Liberty& liberty) : snapshot_(snapshot) {
  checkLibertyCoverage(snapshot, liberty);
  buildModels(liberty);
  connect();
  findRegisters();
  computeLevels();
}

void Netlist::buildModels(const Liberty& liberty) {
  masters_.resize(snapshot_.masters.size());
  for (size_t m = 0; m < snapshot_.masters.size(); ++m) {
    const Master& master = snapshot_.masters[m];
    MasterModel& model = masters_[m];
    model.libPins.assign(master.pins.size(), -1);
    model.pinRoles.assign(master.pins.size(), PinRole::Unused);
    if (master.physicalOnly()) {
      model.role = CellRole::PhysicalOnly;
      continue;
    }
    const LibCell* lib = liberty.cell(master.name);
    model.lib = lib;
    for (size_t p = 0; p < master.pins.size(); ++p) {
      const MasterPin& pin = master.pins[p];
      if (pin.use == "power" || pin.use == "ground") {
        model.pinRoles[p] = PinRole::Power;
        continue;
      }
      model.libPins[p] = lib->findPin(pin.name);
    }
    if (master.isBlock()) {
      model.role = CellRole::Macro;
      for (size_t p = 0; p < master.pins.size(); ++p) {
        int libPin = model.libPins[p];
        if (libPin < 0) continue;
        const LibPin& pin = lib->pins[libPin];
        if (pin.clock)
          model.pinRoles[p] = PinRole::Clock;
        else if (pin.direction == LibDirection::Input)
          model.pinRoles[p] = PinRole::Data;
        else if (pin.direction != LibDirection::Internal)
          model.pinRoles[p] = PinRole::Output;
      }
    } else if (!lib->sequentials.empty()) {
      model.role = CellRole::Register;
      buildRegister(master, *lib, model);
    } else {
      for (size_t p = 0; p < master.pins.size(); ++p) {
        int libPin = model.libPins[p];
        if (libPin >= 0 && lib->pins[libPin].direction == LibDirection::Input)
          model.inputs.push_back(static_cast<int>(p));
      }
      buildLogic(master, *lib, model);
    }
    model.inputs.clear();
    model.outputPins.clear();
    for (size_t p = 0; p < master.pins.size(); ++p) {
      PinRole role = model.pinRoles[p];
      if (role == PinRole::Output)
        model.outputPins.push_back(static_cast<int>(p));
      else if (role == PinRole::Data)
        model.inputs.push_back(static_cast<int>(p));
    }
  }
}

void Netlist::connect() {
  cells_.resize(snapshot_.insts.size());
  for (size_t i = 0; i < snapshot_.insts.size(); ++i) {
    CellInfo& cell = cells_[i];
    cell.master = snapshot_.insts[i].master;
    cell.role = masters_[cell.master].role;
    cell.nets.assign(snapshot_.masters[cell.master].pins.size(), -1);
  }
  nets_.resize(snapshot_.nets.size());
  for (size_t n = 0; n < snapshot_.nets.size(); ++n) {
    const Net& net = snapshot_.nets[n];
    NetInfo& info = nets_[n];
    info.supply = net.sigType == "power" || net.sigType == "ground";
    if (info.supply) continue;
    for (auto& term : net.terms) {
      if (term.inst < 0) {
        const Port& port = snapshot_.ports[term.port];
        PinRef ref{-1, term.port};
        if (port.direction != Direction::Output) info.drivers.push_back(ref);
        if (port.direction != Direction::Input) info.loads.push_back(ref);
        continue;
      }
      CellInfo& cell = cells_[term.inst];
      const Master& master = snapshot_.masters[cell.master];
      auto found = master.pinIndex.find(term.pin);
      if (found == master.pinIndex.end()) continue;
      int pin = found->second;
      if (cell.nets[pin] >= 0) continue;
      cell.nets[pin] = static_cast<int>(n);
      PinRole role = masters_[cell.master].pinRoles[pin];
      if (role == PinRole::Power || role == PinRole::Unused) continue;
      PinRef ref{static_cast<int>(term.inst), pin};
      if (role == PinRole::Output)
        info.drivers.push_back(ref);
      else
        info.loads.push_back(ref);
    }
    if (info.drivers.size() == 1 && info.drivers[0].cell >= 0) {
      const MasterModel& model = masters_[cells_[info.drivers[0].cell].master];
      if (model.role == CellRole::Constant) info.constant = model.constant;
    }
    if (net.sigType == "tieoff" && info.constant < 0) info.constant = 0;
  }
}

void Netlist::findRegisters() {
  for (size_t c = 0; c < cells_.size(); ++c) {
    if (cells_[c].role != CellRole::Register) continue;
    const MasterModel& model = masters_[cells_[c].master];
    for (size_t s = 0; s < model.storage.size(); ++s) {
      const StorageBit& storage = model.storage[s];
      if (storage.outputs.empty()) continue;
      RegisterBit bit;
      bit.cell = static_cast<int>(c);
      bit.index = static_cast<int>(s);
      bit.dataNet = storage.data >= 0 ? cells_[c].nets[storage.data] : -1;
      // name the bit by its first output that drives a load
      auto chosen = storage.outputs.front();
      for (auto& output : storage.outputs) {
        int net = cells_[c].nets[output.first];
        if (net >= 0 && !nets_[net].loads.empty()) {
          chosen = output;
          break;
        }
      }
      bit.outputPin = chosen.first;
      bit.outputNet = cells_[c].nets[chosen.first];
      bit.parity = chosen.second != storage.dataInverted;
      registers_.push_back(bit);
    }
  }
}

void Netlist::computeLevels() {
  std::vector<int> pending(cells_.size(), 0);
  std::vector<std::vector<int>> successors(cells_.size());
  for (size_t c = 0; c < cells_.size(); ++c) {
    if (cells_[c].role != CellRole::Logic) continue;
    std::vector<int> sources;
    for (int pin : model(static_cast<int>(c)).inputs) {
      int n = cells_[c].nets[pin];
      if (n < 0) continue;
      for (auto& driver : nets_[n].drivers)
        if (driver.cell >= 0 && cells_[driver.cell].role == CellRole::Logic)
          sources.push_back(driver.cell);
    }
    std::sort(sources.begin(), sources.end());
    sources.erase(std::unique(sources.begin(), sources.end()), sources.end());
    pending[c] = static_cast<int>(sources.size());
    for (int source : sources) successors[source].push_back(static_cast<int>(c));
  }
  std::vector<int> queue;
  std::vector<bool> done(cells_.size(), false);
  for (size_t c = 0; c < cells_.size(); ++c) {
    if (cells_[c].role == CellRole::Logic && pending[c] == 0) {
      cells_[c].level = 1;
      queue.push_back(static_cast<int>(c));
    }
  }
  for (size_t head = 0; head < queue.size(); ++head) {
    int c = queue[head];
    done[c] = true;
    for (int next : successors[c]) {
      cells_[next].level = std::max(cells_[next].level, cells_[c].level + 1);
      if (--pending[next] == 0) queue.push_back(next);
    }
  }
  // cells on combinational loops take one more than their finished inputs
  for (size_t c = 0; c < cells_.size(); ++c) {
    if (cells_[c].role == CellRole::Logic && !done[c])
      cells_[c].level = std::max(cells_[c].level, 1);
  }
  for (auto& cell : cells_) maxLevel_ = std::max(maxLevel_, cell.level);
}

const std::string& Netlist::pinName(int cell, int pin) const {
  return snapshot_.masters[cells_[cell].master].pins[pin].name;
}

PinRef Netlist::driver(int net) const {
  if (net < 0 || nets_[net].drivers.size() != 1) return PinRef{-1, -1};
  return nets_[net].drivers[0];
}

int Netlist::rootNet(int net, bool* inverted, std::vector<int>* path) const {
  bool parity = false;
  for (size_t steps = 0; net >= 0 && steps < cells_.size(); ++steps) {
    if (path) path->push_back(net);
    PinRef source = driver(net);
    if (source.cell < 0) break;
    const MasterModel& m = model(source.cell);
    if (!m.buffer && !m.inverter) break;
    int input = cells_[source.cell].nets[m.inputs[0]];
    if (input < 0) break;
    parity = parity != m.inverter;
    net = input;
  }
  if (inverted) *inverted = parity;
  return net;
}

}  // namespace sdp
