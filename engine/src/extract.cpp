#include "extract.h"

#include <algorithm>
#include <iterator>
#include <map>
#include <numeric>
#include <set>
#include <tuple>

#include "liberty.h"
#include "netlist.h"

namespace sdp {

const char* wordKindName(WordKind kind) {
  static const char* const names[] = {"register", "macro", "port", "arith"};
  return names[static_cast<int>(kind)];
}

const char* orderedByName(OrderedBy order) {
  static const char* const names[] = {"pin", "support", "cone", "carry", "propagated", "placement"};
  return names[static_cast<int>(order)];
}

const char* controlKindName(ControlKind kind) {
  static const char* const names[] = {"clock", "reset", "enable", "select"};
  return names[static_cast<int>(kind)];
}

namespace {

class UnionFind {
 public:
  explicit UnionFind(size_t size) : parent_(size) {
    std::iota(parent_.begin(), parent_.end(), 0);
  }
  int find(int item) {
    while (parent_[item] != item) {
      parent_[item] = parent_[parent_[item]];
      item = parent_[item];
    }
    return item;
  }
  void join(int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent_[std::max(a, b)] = std::min(a, b);
  }

 private:
  std::vector<int> parent_;
};

template <class T>
void sortUnique(std::vector<T>& items) {
  std::sort(items.begin(), items.end());
  items.erase(std::unique(items.begin(), items.end()), items.end());
}

// bus name and index of a pin or port name such as rd_out[7]
bool busBit(const std::string& name, std::string& bus, int& index) {
  if (name.size() < 4 || name.back() != ']') return false;
  size_t open = name.rfind('[');
  if (open == std::string::npos || open == 0 || open + 2 > name.size() - 1) return false;
  std::string digits = name.substr(open + 1, name.size() - open - 2);
  if (digits.empty() || !std::all_of(digits.begin(), digits.end(), ::isdigit)) return false;
  bus = name.substr(0, open);
  if (!bus.empty() && bus.back() == '\\') bus.pop_back();
  index = std::stoi(digits);
  return true;
}

// cofactor of a table with variable set to value
TruthTable cofactor(const TruthTable& table, int variable, bool value) {
  TruthTable out(table.size());
  if (variable < 6) {
    TruthTable pattern = variableTable(variable, 6);
    uint64_t mask = pattern[0];
    int shift = 1 << variable;
    for (size_t w = 0; w < table.size(); ++w) {
      uint64_t kept = value ? table[w] & mask : table[w] & ~mask;
      out[w] = value ? kept | (kept >> shift) : kept | (kept << shift);
    }
  } else {
    size_t stride = size_t(1) << (variable - 6);
    for (size_t w = 0; w < table.size(); ++w) {
      size_t source = value ? (w | stride) : (w & ~stride);
      out[w] = table[source];
    }
  }
  return out;
}

TruthTable complement(TruthTable table) {
  for (auto& word : table) word = ~word;
  return table;
}

TruthTable exclusive(TruthTable a, const TruthTable& b) {
  for (size_t w = 0; w < a.size(); ++w) a[w] ^= b[w];
  return a;
}

bool isZero(const TruthTable& table) {
  return std::all_of(table.begin(), table.end(), [](uint64_t w) { return w == 0; });
}

// the table with the values of one variable swapped
TruthTable flip(const TruthTable& table, int variable) {
  TruthTable out(table.size());
  if (variable < 6) {
    uint64_t mask = variableTable(variable, 6)[0];
    int shift = 1 << variable;
    for (size_t w = 0; w < table.size(); ++w)
      out[w] = ((table[w] & mask) >> shift) | ((table[w] & ~mask) << shift);
  } else {
    size_t stride = size_t(1) << (variable - 6);
    for (size_t w = 0; w < table.size(); ++w) out[w] = table[w ^ stride];
  }
  return out;
}

// a terminal is a register bit, a macro pin or a top-level port
enum class TerminalKind { Register, MacroPin, Port, Other };

struct Terminal {
  TerminalKind kind = TerminalKind::Other;
  int cell = -1;
  int pin = -1;        // master pin, or port index
  int registerBit = -1;
  int sourceNet = -1;  // net that the terminal drives
  int sinkNet = -1;    // net that the terminal reads
  int word = -1;
  int index = -1;      // bit index in its word once ordered
  int bus = -1;        // a port's bus over all sides
};

using Reach = std::vector<std::pair<int, int>>;  // item, distance in cells

struct WordInfo {
  WordKind kind = WordKind::Register;
  OrderedBy orderedBy = OrderedBy::Placement;
  bool ordered = false;
  std::vector<int> terminals;  // in bit order once ordered
  std::vector<int> classKey;   // words with equal keys are cones of one signature
  int macroCell = -1;
  double centerX = 0, centerY = 0;
  int stage = 0;
  bool plain = false;  // its bits join only through the word that they copy
};

class Extractor {
 public:
  Extractor(const Snapshot& snapshot, const Liberty& liberty)
      : snapshot_(snapshot), netlist_(snapshot, liberty) {
    coneDepth_ = static_cast<int>(snapshot.param("cone_depth", 12));
    minWidth_ = static_cast<int>(snapshot.param("min_width", 4));
    stageSplit_ = snapshot.param("stage_split", 0) != 0;
  }

  Extraction run();

 private:
  // control nets
  void markControl(int net, ControlKind kind);
  void markTree(int root, ControlKind kind);
  void findClocksAndResets();
  void findEnables();
  void findSelects();
  std::map<int, bool> ownOutputs(int r) const;
  bool coneInputs(const std::vector<int>& cone, const std::map<int, bool>& own, std::vector<int>& leaves,
                  bool& reachesState) const;
  bool dataTable(int r, const std::vector<int>& cone, const std::vector<int>& leaves,
                 TruthTable& data, TruthTable& state) const;
  int logicDriver(int net) const;
  std::vector<std::pair<int, int>> holdInputs(int r) const;
  bool steeringInputs(int r, const std::set<int>& enables, const std::vector<int>& region,
                      std::vector<std::pair<int, int>>& steering) const;
  void markEnableCones(const std::set<int>& enables);
  bool cellTables(const std::vector<int>& cells, std::map<int, TruthTable>& tables);

  // terminals and cones
  bool dataNet(int net) const;
  void buildTerminals();
  void buildCones();
  template <class NetVisit, class CellVisit>
  void walk(int start, bool backward, NetVisit visitNet, CellVisit visitCell);

  // words and order
  void portWords();
  void macroWords();
  void computeStages();
  void registerWords();
  void splitGroup(const std::vector<int>& group, int groupKey);
  std::pair<int, int> sourceClass(int terminal) const;
  void splitPlainWords();
  void numberWords();
  void orderBySupport(int word);
  void propagateOrder();
  void orderByPlacement(int word);
  void arithWords();
  std::vector<int> cellSupport(int cell) const;
  std::vector<int> coneCells(int cell) const;
  std::vector<int> support(int terminal) const;

  // datapaths
  void buildDatapaths(Extraction& result);
  void findRegisterFiles(UnionFind& groups, std::vector<bool>& entry);
  void wordLinks();
  std::vector<bool> cutUnits(const std::vector<bool>& node, UnionFind& units);
  bool sharedRead(int unit, const std::vector<int>& readers, UnionFind& units);
  std::string functionKey(int cell) const;
  std::vector<int> sizedClass(int word) const;

  int addWord(WordInfo&& word);
  double cellX(int cell) const;
  double cellY(int cell) const;
  double terminalX(int terminal) const;
  double terminalY(int terminal) const;

  const Snapshot& snapshot_;
  Netlist netlist_;
  int coneDepth_ = 12;
  int minWidth_ = 4;
  bool stageSplit_ = false;  // a register word bounds its datapath's logic

  std::vector<int> controlKind_;  // per net, -1 for data
  std::vector<int> clockRoot_;    // per cell
  std::vector<std::vector<int>> resetRoots_;
  std::vector<std::vector<int>> enableKeys_;  // per register bit
  std::vector<int> root_;             // per net, through buffers and inverters
  std::vector<char> rootInverted_;

  std::vector<Terminal> terminals_;
  std::vector<int> registerTerminal_;  // per register bit
  std::vector<int> netSource_;         // per net, terminal that drives it
  std::vector<Reach> sinkCells_, sinkSources_;  // per terminal as a sink
  std::vector<Reach> sourceSinks_;              // per terminal as a source
  std::vector<Reach> cellSinks_, cellSources_;  // per cell
  std::vector<int> cellMark_, netMark_;
  int walkMark_ = 0;

  std::vector<int> stage_;  // per register bit
  std::vector<int> registerGroup_;
  std::vector<WordInfo> words_;
  std::vector<std::vector<int>> fanoutWords_, faninWords_;
};

void Extractor::markControl(int net, ControlKind kind) {
  if (net < 0) return;
  int& current = controlKind_[net];
  if (current < 0 || static_cast<int>(kind) < current) current = static_cast<int>(kind);
}

// the root and the buffers and inverters that it drives
void Extractor::markTree(int root, ControlKind kind) {
  std::vector<int> stack{root};
  std::set<int> seen;
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (!seen.insert(net).second) continue;
    markControl(net, kind);
    for (auto& load : netlist_.nets()[net].loads) {
      if (load.cell < 0) continue;
      const MasterModel& model = netlist_.model(load.cell);
      if (!model.buffer && !model.inverter) continue;
      int out = netlist_.net(load.cell, model.outputPins[0]);
      if (out >= 0) stack.push_back(out);
    }
  }
}

void Extractor::findClocksAndResets() {
  const auto& cells = netlist_.cells();
  clockRoot_.assign(cells.size(), -1);
  resetRoots_.assign(cells.size(), {});
  for (size_t c = 0; c < cells.size(); ++c) {
    CellRole role = cells[c].role;
    if (role != CellRole::Register && role != CellRole::Macro && role != CellRole::Opaque) continue;
    const MasterModel& model = netlist_.model(static_cast<int>(c));
    for (size_t p = 0; p < model.pinRoles.size(); ++p) {
      PinRole pinRole = model.pinRoles[p];
      if (pinRole != PinRole::Clock && pinRole != PinRole::Reset) continue;
      int net = cells[c].nets[p];
      if (net < 0 || netlist_.nets()[net].constant >= 0) continue;
      std::vector<int> path;
      int root = netlist_.rootNet(net, nullptr, &path);
      ControlKind kind = pinRole == PinRole::Clock ? ControlKind::Clock : ControlKind::Reset;
      for (int n : path) markControl(n, kind);
      if (kind == ControlKind::Clock)
        clockRoot_[c] = clockRoot_[c] < 0 ? root : std::min(clockRoot_[c], root);
      else
        resetRoots_[c].push_back(root);
    }
    sortUnique(resetRoots_[c]);
  }
}

// truth tables of the outputs of cells, over the nets already in tables
bool Extractor::cellTables(const std::vector<int>& cells, std::map<int, TruthTable>& tables) {
  std::vector<int> order = cells;
  std::sort(order.begin(), order.end(), [&](int a, int b) {
    int la = netlist_.cells()[a].level, lb = netlist_.cells()[b].level;
    return la != lb ? la < lb : a < b;
  });
  for (int cell : order) {
    const MasterModel& model = netlist_.model(cell);
    for (auto& output : model.functions) {
      std::vector<const TruthTable*> inputs;
      for (int pin : output.inputs) {
        int net = netlist_.net(cell, pin);
        auto found = tables.find(net);
        if (found == tables.end() && net >= 0 && netlist_.nets()[net].constant >= 0 && !tables.empty()) {
          TruthTable fill(tables.begin()->second.size(), netlist_.nets()[net].constant ? ~0ull : 0);
          found = tables.emplace(net, fill).first;
        }
        if (found == tables.end()) return false;
        inputs.push_back(&found->second);
      }
      int out = netlist_.net(cell, output.pin);
      if (out >= 0) tables[out] = output.function->evaluate(inputs);
    }
  }
  return true;
}

// the output nets of a register bit, each with its inversion from the state
std::map<int, bool> Extractor::ownOutputs(int r) const {
  const RegisterBit& bit = netlist_.registers()[r];
  std::map<int, bool> own;
  for (auto& output : netlist_.model(bit.cell).storage[bit.index].outputs) {
    int net = netlist_.net(bit.cell, output.first);
    if (net >= 0) own[net] = output.second;
  }
  return own;
}

// the root nets that enter a cone from outside, besides the flop's own
// outputs and constants; false on an unconnected input
bool Extractor::coneInputs(const std::vector<int>& cone, const std::map<int, bool>& own,
                           std::vector<int>& leaves, bool& reachesState) const {
  const auto& nets = netlist_.nets();
  std::set<int> inCone(cone.begin(), cone.end());
  leaves.clear();
  reachesState = false;
  for (int cell : cone) {
    for (int pin : netlist_.model(cell).inputs) {
      int net = netlist_.net(cell, pin);
      if (net < 0) return false;
      int base = root_[net];
      PinRef source = netlist_.driver(base);
      if (own.count(base))
        reachesState = true;
      else if (nets[base].constant < 0 && !(source.cell >= 0 && inCone.count(source.cell)))
        leaves.push_back(base);
    }
  }
  sortUnique(leaves);
  return true;
}

// D of a register bit as a table over its own state (variable 0) and the
// leaves (variables from 1), computed exactly from the Liberty functions of
// the cone's cells; false when a cone input is none of these, nor a constant
// or an output of the cone
bool Extractor::dataTable(int r, const std::vector<int>& cone, const std::vector<int>& leaves,
                          TruthTable& data, TruthTable& state) const {
  const RegisterBit& bit = netlist_.registers()[r];
  const StorageBit& storage = netlist_.model(bit.cell).storage[bit.index];
  const auto& nets = netlist_.nets();
  const auto& cells = netlist_.cells();
  std::map<int, bool> own = ownOutputs(r);
  int count = std::max<int>(static_cast<int>(leaves.size()) + 1, 6);
  state = variableTable(0, count);
  std::map<int, TruthTable> tables;
  for (size_t i = 0; i < leaves.size(); ++i) tables[leaves[i]] = variableTable(static_cast<int>(i) + 1, count);
  bool known = true;
  auto value = [&](int net) {
    if (net < 0) {
      known = false;
      return constantTable(false, count);
    }
    int base = root_[net];
    TruthTable table;
    auto output = own.find(base);
    auto found = tables.find(base);
    if (output != own.end())
      table = output->second ? complement(state) : state;
    else if (nets[base].constant >= 0)
      table = constantTable(nets[base].constant == 1, count);
    else if (found != tables.end())
      table = found->second;
    else
      known = false, table = constantTable(false, count);
    return rootInverted_[net] ? complement(table) : table;
  };
  std::vector<int> order = cone;
  std::sort(order.begin(), order.end(), [&](int a, int b) {
    return cells[a].level != cells[b].level ? cells[a].level < cells[b].level : a < b;
  });
  for (int cell : order) {
    for (auto& output : netlist_.model(cell).functions) {
      std::vector<TruthTable> inputs;
      for (int pin : output.inputs) inputs.push_back(value(netlist_.net(cell, pin)));
      std::vector<const TruthTable*> pointers;
      for (auto& input : inputs) pointers.push_back(&input);
      int out = netlist_.net(cell, output.pin);
      if (out >= 0) tables[out] = output.function->evaluate(pointers);
    }
  }
  data = value(bit.dataNet);
  if (storage.dataInverted) data = complement(data);
  return known;
}

// the driver of a net when it is a logic cell on a data or enable path
int Extractor::logicDriver(int net) const {
  const auto& nets = netlist_.nets();
  if (net < 0 || nets[net].constant >= 0 ||
      controlKind_[net] == static_cast<int>(ControlKind::Clock) ||
      controlKind_[net] == static_cast<int>(ControlKind::Reset))
    return -1;
  PinRef source = netlist_.driver(net);
  if (source.cell < 0 || netlist_.cells()[source.cell].role != CellRole::Logic) return -1;
  return source.cell;
}

// The inputs of the gate in front of a flop's D (through buffers and
// inverters) that hold the flop: set to one value, D equals the flop's own
// state whatever the other inputs are. ASAP7 often splits the hold term over
// the gates that feed it (an AO21 whose OR input carries the write data and
// the enable together), so where the gate alone holds on no input the gates
// of up to three more levels join its function. An input whose other value
// leaves D a function of the state alone (a sum bit's XOR with a broadcast
// addend) is no enable.
std::vector<std::pair<int, int>> Extractor::holdInputs(int r) const {
  const RegisterBit& bit = netlist_.registers()[r];
  constexpr int maxLevels = 4;
  constexpr size_t maxLeaves = 12;
  std::vector<std::pair<int, int>> holds;
  if (bit.dataNet < 0 || bit.outputNet < 0) return holds;
  std::map<int, bool> own = ownOutputs(r);
  int gate = logicDriver(root_[bit.dataNet]);
  if (gate < 0) return holds;

  std::vector<int> cone{gate};
  std::set<int> inCone{gate};
  for (int level = 1; level <= maxLevels; ++level) {
    std::vector<int> leaves;
    bool reachesState = false;
    if (!coneInputs(cone, own, leaves, reachesState) || leaves.size() > maxLeaves) return holds;

    TruthTable data, state;
    if (reachesState) {
      if (!dataTable(r, cone, leaves, data, state)) return holds;
      TruthTable loads = exclusive(data, state);
      if (isZero(loads)) return holds;
      for (size_t i = 0; i < leaves.size(); ++i) {
        int variable = static_cast<int>(i) + 1;
        for (int v : {0, 1}) {
          if (!isZero(cofactor(loads, variable, v))) continue;
          TruthTable other = cofactor(data, variable, !v);
          bool fed = false;
          for (int j = 1; j <= static_cast<int>(leaves.size()) && !fed; ++j)
            fed = !isZero(exclusive(other, flip(other, j)));
          if (fed) holds.push_back({leaves[i], v});
        }
      }
      if (!holds.empty()) return holds;
    }

    bool grown = false;
    for (int leaf : leaves) {
      int cell = logicDriver(leaf);
      if (cell >= 0 && inCone.insert(cell).second) {
        cone.push_back(cell);
        grown = true;
      }
    }
    if (!grown) break;
  }
  return holds;
}

// The inputs that steer a flop one way, judged on the cells between D and
// its enables or its own outputs, with every other input free. A cell off
// those paths is a function of free inputs alone, so the result is exact.
// An input is listed with the value under which the flop loads on fewer
// assignments of the others (a write decoder's address bits, its command
// bits); an input under neither value a subset of the other (the write
// data) is not. Returns false when the cone has too many inputs.
bool Extractor::steeringInputs(int r, const std::set<int>& enables, const std::vector<int>& region,
                               std::vector<std::pair<int, int>>& steering) const {
  const RegisterBit& bit = netlist_.registers()[r];
  constexpr size_t maxLeaves = 16;
  std::map<int, bool> own = ownOutputs(r);

  // region is in level order, so a cell's drivers come before it
  std::set<int> reached(enables.begin(), enables.end());
  for (auto& output : own) reached.insert(output.first);
  std::vector<int> cone;
  for (int cell : region) {
    bool on = false;
    for (int pin : netlist_.model(cell).inputs) {
      int net = netlist_.net(cell, pin);
      on = on || (net >= 0 && reached.count(root_[net]));
    }
    if (!on) continue;
    cone.push_back(cell);
    for (int pin : netlist_.model(cell).outputPins) {
      int net = netlist_.net(cell, pin);
      if (net >= 0) reached.insert(net);
    }
  }
  steering.clear();
  if (!reached.count(root_[bit.dataNet]) || cone.empty()) return true;
  std::vector<int> leaves;
  bool reachesState = false;
  if (!coneInputs(cone, own, leaves, reachesState) || leaves.size() > maxLeaves) return false;

  TruthTable data, state;
  if (!dataTable(r, cone, leaves, data, state)) return false;
  TruthTable loads = exclusive(data, state);
  for (size_t i = 0; i < leaves.size(); ++i) {
    int variable = static_cast<int>(i) + 1;
    TruthTable low = cofactor(loads, variable, false), high = cofactor(loads, variable, true);
    if (low == high) continue;
    bool lowInside = true, highInside = true;
    for (size_t w = 0; w < loads.size(); ++w) {
      lowInside = lowInside && (low[w] & ~high[w]) == 0;
      highInside = highInside && (high[w] & ~low[w]) == 0;
    }
    if (lowInside || highInside) steering.push_back({leaves[i], lowInside ? 0 : 1});
  }
  return true;
}

// A hold input of more than min_width flops is an enable; fewer is logic (an
// accumulator's own carry). The key of a flop then lists the inputs that
// steer it on the cells between D and the enables met within a few levels,
// so that accumulator bits whose gates fold the sum into the enable mux
// still show the enable of the other bits.
void Extractor::findEnables() {
  const auto& registers = netlist_.registers();
  const auto& cells = netlist_.cells();
  constexpr int regionLevels = 8;
  constexpr size_t regionCells = 200;
  enableKeys_.assign(registers.size(), {});
  std::map<int, std::set<int>> holdCells;
  std::vector<std::vector<std::pair<int, int>>> holds(registers.size());
  for (size_t r = 0; r < registers.size(); ++r) {
    holds[r] = holdInputs(static_cast<int>(r));
    for (auto& hold : holds[r]) holdCells[hold.first].insert(registers[r].cell);
  }
  std::set<int> enables;
  for (auto& entry : holdCells)
    if (static_cast<int>(entry.second.size()) > minWidth_) enables.insert(entry.first);
  for (int root : enables) markTree(root, ControlKind::Enable);
  markEnableCones(enables);

  std::vector<std::vector<std::pair<int, int>>> primary(registers.size()), extra(registers.size());
  for (size_t r = 0; r < registers.size(); ++r) {
    const RegisterBit& bit = registers[r];
    if (bit.dataNet < 0 || bit.outputNet < 0) continue;

    // the logic in front of D, and the enables that it reads
    std::vector<int> region;
    std::set<int> inRegion, met;
    std::vector<std::pair<int, int>> queue{{root_[bit.dataNet], 0}};
    for (size_t head = 0; head < queue.size() && region.size() < regionCells; ++head) {
      auto [net, depth] = queue[head];
      if (enables.count(net)) met.insert(net);
      int cell = logicDriver(net);
      if (cell < 0 || depth >= regionLevels || !inRegion.insert(cell).second) continue;
      region.push_back(cell);
      for (int pin : netlist_.model(cell).inputs) {
        int input = netlist_.net(cell, pin);
        if (input >= 0) queue.push_back({root_[input], depth + 1});
      }
    }
    if (met.empty()) continue;
    std::sort(region.begin(), region.end(), [&](int a, int b) {
      return cells[a].level != cells[b].level ? cells[a].level < cells[b].level : a < b;
    });

    // The key is every input that steers D one way, not only the enables,
    // since synthesis may split an entry's write condition so that only
    // part of it (the address) holds the flop alone, and two register files
    // written at one address then differ in the rest of the condition.
    // Where that cone is too wide, the enables that hold the gate in front
    // of D are the key.
    std::vector<std::pair<int, int>> key;
    if (!steeringInputs(static_cast<int>(r), met, region, key)) key = holds[r];
    for (auto& item : key) (enables.count(item.first) ? primary[r] : extra[r]).push_back(item);
  }

  // Other steering inputs count where they steer many of the flops with the
  // same enables (the command bits of one of two register files); the carry
  // nets of an accumulator steer a bit or two each and are left out.
  std::map<std::vector<std::pair<int, int>>, std::map<std::pair<int, int>, int>> counts;
  std::map<std::vector<std::pair<int, int>>, int> sizes;
  for (size_t r = 0; r < registers.size(); ++r) {
    if (primary[r].empty()) continue;
    ++sizes[primary[r]];
    for (auto& item : extra[r]) ++counts[primary[r]][item];
  }
  std::map<int, int> stateOf;  // output net of a register bit
  for (size_t r = 0; r < registers.size(); ++r)
    for (auto& output : netlist_.model(registers[r].cell).storage[registers[r].index].outputs)
      stateOf[netlist_.net(registers[r].cell, output.first)] = static_cast<int>(r);
  for (size_t r = 0; r < registers.size(); ++r) {
    if (primary[r].empty()) continue;
    std::vector<std::pair<int, int>> key = primary[r];
    int size = sizes[primary[r]];
    for (auto& item : extra[r]) {
      // a counter's lower bits steer its upper bits; they are its own state
      auto state = stateOf.find(item.first);
      if (state != stateOf.end() && primary[state->second] == primary[r]) continue;
      int count = counts[primary[r]][item];
      if (count > minWidth_ && count * 4 >= size) key.push_back(item);
    }
    std::sort(key.begin(), key.end());
    for (auto& item : key) {
      enableKeys_[r].push_back(item.first);
      enableKeys_[r].push_back(item.second);
    }
  }
}

// logic whose every load computes enables is control too, so that a write
// decoder never joins the words that it steers
void Extractor::markEnableCones(const std::set<int>& enables) {
  const auto& nets = netlist_.nets();
  const auto& cells = netlist_.cells();
  auto control = [&](int net) { return net >= 0 && controlKind_[net] >= 0; };
  auto controlCell = [&](int cell) {
    if (cells[cell].role != CellRole::Logic) return false;
    for (int pin : netlist_.model(cell).outputPins)
      if (!control(netlist_.net(cell, pin))) return false;
    return true;
  };
  auto onlyControl = [&](int root) {
    std::vector<int> stack{root};
    std::set<int> seen;
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (!seen.insert(net).second) continue;
      for (auto& load : nets[net].loads) {
        if (load.cell < 0) return false;
        const MasterModel& model = netlist_.model(load.cell);
        if (cells[load.cell].role == CellRole::Logic && (model.buffer || model.inverter)) {
          int out = netlist_.net(load.cell, model.outputPins[0]);
          if (out >= 0) stack.push_back(out);
        } else if (!controlCell(load.cell)) {
          return false;
        }
      }
    }
    return true;
  };
  std::vector<int> queue(enables.begin(), enables.end());
  for (bool changed = true; changed;) {
    changed = false;
    for (size_t head = 0; head < queue.size(); ++head) {
      PinRef source = netlist_.driver(queue[head]);
      if (source.cell < 0 || !controlCell(source.cell)) continue;
      for (int pin : netlist_.model(source.cell).inputs) {
        int input = netlist_.net(source.cell, pin);
        if (input < 0 || nets[input].constant >= 0 || control(root_[input])) continue;
        if (!onlyControl(root_[input])) continue;
        markTree(root_[input], ControlKind::Enable);
        queue.push_back(root_[input]);
        changed = true;
      }
    }
  }
}

// The selects S of a mux cone pass exactly one other input (or its
// complement) for every value of S, and at least two inputs in all. Cones
// of up to five levels are tried, since synthesis spreads a mux over gates.
void Extractor::findSelects() {
  const auto& cells = netlist_.cells();
  const auto& nets = netlist_.nets();
  std::map<int, std::set<int>> selectCells, muxLoads;
  constexpr size_t maxLeaves = 12;
  constexpr int maxLevels = 5;
  for (size_t c = 0; c < cells.size(); ++c) {
    if (cells[c].role != CellRole::Logic) continue;
    const MasterModel& model = netlist_.model(static_cast<int>(c));
    if (model.buffer || model.inverter || model.functions.size() != 1) continue;
    int out = cells[c].nets[model.functions[0].pin];
    if (out < 0) continue;
    std::set<std::vector<int>> tried;
    for (int levels = 1; levels <= maxLevels; ++levels) {
      std::set<int> cone{static_cast<int>(c)}, leafSet, seen;
      std::vector<std::pair<int, int>> stack;
      for (int pin : model.inputs) stack.push_back({cells[c].nets[pin], 1});
      while (!stack.empty()) {
        auto [net, depth] = stack.back();
        stack.pop_back();
        if (!seen.insert(net).second) continue;
        PinRef source = netlist_.driver(net);
        bool logic = net >= 0 && nets[net].constant < 0 && controlKind_[net] < 0 && source.cell >= 0 &&
                     cells[source.cell].role == CellRole::Logic;
        const MasterModel* driver = logic ? &netlist_.model(source.cell) : nullptr;
        bool free = driver && (driver->buffer || driver->inverter);
        if (!logic || (depth >= levels && !free) || driver->functions.size() != 1) {
          leafSet.insert(net);
          continue;
        }
        cone.insert(source.cell);
        for (int pin : driver->inputs) stack.push_back({netlist_.net(source.cell, pin), free ? depth : depth + 1});
      }
      std::vector<int> leaves(leafSet.begin(), leafSet.end());
      if (leaves.size() > maxLeaves || std::count(leaves.begin(), leaves.end(), -1)) break;
      if (leaves.size() < 3 || !tried.insert(leaves).second) continue;
      int count = std::max<int>(static_cast<int>(leaves.size()), 6);
      std::map<int, TruthTable> tables;
      for (size_t i = 0; i < leaves.size(); ++i) tables[leaves[i]] = variableTable(static_cast<int>(i), count);
      if (!cellTables(std::vector<int>(cone.begin(), cone.end()), tables)) break;
      const TruthTable& function = tables[out];
      auto supportOf = [&](const TruthTable& table) {
        std::vector<int> used;
        for (size_t i = 0; i < leaves.size(); ++i)
          if (!isZero(exclusive(table, flip(table, static_cast<int>(i))))) used.push_back(static_cast<int>(i));
        return used;
      };
      std::vector<int> selects;
      for (size_t i = 0; i < leaves.size(); ++i) {
        std::vector<int> low = supportOf(cofactor(function, static_cast<int>(i), false));
        std::vector<int> high = supportOf(cofactor(function, static_cast<int>(i), true));
        if (!low.empty() && !high.empty() && low != high) selects.push_back(static_cast<int>(i));
      }
      if (selects.empty() || selects.size() > 5) continue;
      std::set<int> passed;
      bool mux = true;
      for (uint32_t a = 0; a < (1u << selects.size()) && mux; ++a) {
        TruthTable rest = function;
        for (size_t k = 0; k < selects.size(); ++k) rest = cofactor(rest, selects[k], (a >> k) & 1);
        std::vector<int> used = supportOf(rest);
        mux = used.size() == 1 &&
              (rest == tables[leaves[used[0]]] || rest == complement(tables[leaves[used[0]]]));
        if (mux) passed.insert(used[0]);
      }
      if (!mux || passed.size() < 2) continue;
      for (int k : selects) {
        int root = netlist_.rootNet(leaves[k]);
        selectCells[root].insert(static_cast<int>(c));
        for (int cell : cone) {
          for (int pin : netlist_.model(cell).inputs)
            if (netlist_.rootNet(netlist_.net(cell, pin)) == root) muxLoads[root].insert(cell);
        }
      }
    }
  }
  // a net is a select where it serves muxes often and mostly; a sign bit
  // that also steers a few gates of a multiplier stays data
  for (auto& entry : selectCells) {
    if (static_cast<int>(entry.second.size()) <= minWidth_) continue;
    std::vector<int> loads;
    std::vector<int> stack{entry.first};
    std::set<int> seen;
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (!seen.insert(net).second) continue;
      for (auto& load : nets[net].loads) {
        if (load.cell < 0) continue;
        const MasterModel& model = netlist_.model(load.cell);
        if (model.buffer || model.inverter)
          stack.push_back(netlist_.net(load.cell, model.outputPins[0]));
        else
          loads.push_back(load.cell);
      }
    }
    sortUnique(loads);
    const std::set<int>& served = muxLoads[entry.first];
    size_t inMux = std::count_if(loads.begin(), loads.end(), [&](int cell) { return served.count(cell) > 0; });
    if (inMux * 2 >= loads.size()) markTree(entry.first, ControlKind::Select);
  }
}

bool Extractor::dataNet(int net) const {
  if (net < 0) return false;
  const NetInfo& info = netlist_.nets()[net];
  return !info.supply && info.constant < 0 && controlKind_[net] < 0;
}

void Extractor::buildTerminals() {
  const auto& cells = netlist_.cells();
  const auto& registers = netlist_.registers();
  netSource_.assign(netlist_.nets().size(), -1);
  registerTerminal_.assign(registers.size(), -1);
  for (size_t r = 0; r < registers.size(); ++r) {
    Terminal terminal;
    terminal.kind = TerminalKind::Register;
    terminal.cell = registers[r].cell;
    terminal.pin = registers[r].outputPin;
    terminal.registerBit = static_cast<int>(r);
    terminal.sinkNet = registers[r].dataNet;
    terminal.sourceNet = registers[r].outputNet;
    registerTerminal_[r] = static_cast<int>(terminals_.size());
    terminals_.push_back(terminal);
  }
  // other outputs of a register (Q beside QN) drive the same bit
  for (size_t r = 0; r < registers.size(); ++r) {
    const StorageBit& storage = netlist_.model(registers[r].cell).storage[registers[r].index];
    for (auto& output : storage.outputs) {
      int net = netlist_.net(registers[r].cell, output.first);
      if (net >= 0 && dataNet(net)) netSource_[net] = registerTerminal_[r];
    }
  }
  for (size_t c = 0; c < cells.size(); ++c) {
    if (cells[c].role != CellRole::Macro && cells[c].role != CellRole::Opaque) continue;
    const MasterModel& model = netlist_.model(static_cast<int>(c));
    for (size_t p = 0; p < model.pinRoles.size(); ++p) {
      int net = cells[c].nets[p];
      if (!dataNet(net)) continue;
      Terminal terminal;
      terminal.kind = cells[c].role == CellRole::Macro ? TerminalKind::MacroPin : TerminalKind::Other;
      terminal.cell = static_cast<int>(c);
      terminal.pin = static_cast<int>(p);
      if (model.pinRoles[p] == PinRole::Output)
        terminal.sourceNet = net;
      else if (model.pinRoles[p] == PinRole::Data)
        terminal.sinkNet = net;
      else
        continue;
      if (terminal.sourceNet >= 0) netSource_[net] = static_cast<int>(terminals_.size());
      terminals_.push_back(terminal);
    }
  }
  for (size_t p = 0; p < snapshot_.ports.size(); ++p) {
    Terminal terminal;
    terminal.kind = TerminalKind::Port;
    terminal.pin = static_cast<int>(p);
    terminals_.push_back(terminal);
  }
  for (size_t n = 0; n < snapshot_.nets.size(); ++n) {
    for (auto& term : snapshot_.nets[n].terms) {
      if (term.inst >= 0) continue;
      Terminal& terminal = terminals_[terminals_.size() - snapshot_.ports.size() + term.port];
      if (!dataNet(static_cast<int>(n))) continue;
      if (snapshot_.ports[term.port].direction == Direction::Output) {
        terminal.sinkNet = static_cast<int>(n);
      } else {
        terminal.sourceNet = static_cast<int>(n);
        if (netSource_[n] < 0)
          netSource_[n] = static_cast<int>(terminals_.size() - snapshot_.ports.size() + term.port);
      }
    }
  }
}

// Breadth first from a net over logic cells and data nets, backward through
// drivers or forward through loads; distances count cells.
template <class NetVisit, class CellVisit>
void Extractor::walk(int start, bool backward, NetVisit visitNet, CellVisit visitCell) {
  const auto& cells = netlist_.cells();
  const auto& nets = netlist_.nets();
  ++walkMark_;
  std::vector<std::pair<int, int>> queue{{start, 0}};
  netMark_[start] = walkMark_;
  for (size_t head = 0; head < queue.size(); ++head) {
    auto [net, distance] = queue[head];
    visitNet(net, distance);
    for (auto& pin : backward ? nets[net].drivers : nets[net].loads) {
      if (pin.cell < 0 || cells[pin.cell].role != CellRole::Logic || cellMark_[pin.cell] == walkMark_)
        continue;
      cellMark_[pin.cell] = walkMark_;
      visitCell(pin.cell, distance + 1);
      const MasterModel& model = netlist_.model(pin.cell);
      for (int next : backward ? model.inputs : model.outputPins) {
        int n = cells[pin.cell].nets[next];
        if (!dataNet(n) || netMark_[n] == walkMark_) continue;
        netMark_[n] = walkMark_;
        queue.push_back({n, distance + 1});
      }
    }
  }
}

// register-bounded cones over data nets, with distances in cells
void Extractor::buildCones() {
  size_t count = terminals_.size();
  sinkCells_.assign(count, {});
  sinkSources_.assign(count, {});
  sourceSinks_.assign(count, {});
  cellSinks_.assign(netlist_.cells().size(), {});
  cellSources_.assign(netlist_.cells().size(), {});
  cellMark_.assign(netlist_.cells().size(), 0);
  netMark_.assign(netlist_.nets().size(), 0);
  std::vector<std::vector<int>> sinksOfNet(netlist_.nets().size());
  for (size_t t = 0; t < count; ++t)
    if (terminals_[t].sinkNet >= 0) sinksOfNet[terminals_[t].sinkNet].push_back(static_cast<int>(t));

  for (size_t t = 0; t < count; ++t) {
    int terminal = static_cast<int>(t);
    int sink = terminals_[t].sinkNet;
    if (dataNet(sink)) {
      walk(sink, true,
           [&](int net, int distance) {
             if (netSource_[net] >= 0) sinkSources_[t].push_back({netSource_[net], distance});
           },
           [&](int cell, int distance) {
             sinkCells_[t].push_back({cell, distance});
             cellSinks_[cell].push_back({terminal, distance});
           });
    }
    int source = terminals_[t].sourceNet;
    if (dataNet(source) && netSource_[source] == terminal) {
      walk(source, false,
           [&](int net, int distance) {
             for (int reached : sinksOfNet[net]) sourceSinks_[t].push_back({reached, distance});
           },
           [&](int cell, int distance) { cellSources_[cell].push_back({terminal, distance}); });
    }
  }
  // a sink reached twice through Q and QN keeps its shortest distance
  auto shortest = [](Reach& reach) {
    std::sort(reach.begin(), reach.end());
    reach.erase(std::unique(reach.begin(), reach.end(),
                            [](auto& a, auto& b) { return a.first == b.first; }),
                reach.end());
  };
  for (auto& reach : sinkSources_) shortest(reach);
  for (auto& reach : sourceSinks_) shortest(reach);
  for (auto& reach : cellSources_) shortest(reach);
  for (auto& reach : cellSinks_) shortest(reach);
}

double Extractor::cellX(int cell) const {
  const Inst& inst = snapshot_.insts[cell];
  return inst.x + snapshot_.masters[inst.master].width / 2.0;
}

double Extractor::cellY(int cell) const {
  const Inst& inst = snapshot_.insts[cell];
  return inst.y + snapshot_.masters[inst.master].height / 2.0;
}

double Extractor::terminalX(int terminal) const {
  const Terminal& t = terminals_[terminal];
  return t.kind == TerminalKind::Port ? snapshot_.ports[t.pin].x : cellX(t.cell);
}

double Extractor::terminalY(int terminal) const {
  const Terminal& t = terminals_[terminal];
  return t.kind == TerminalKind::Port ? snapshot_.ports[t.pin].y : cellY(t.cell);
}

int Extractor::addWord(WordInfo&& word) {
  double x = 0, y = 0;
  for (int t : word.terminals) {
    x += terminalX(t);
    y += terminalY(t);
  }
  word.centerX = x / word.terminals.size();
  word.centerY = y / word.terminals.size();
  int id = static_cast<int>(words_.size());
  for (int t : word.terminals) terminals_[t].word = id;
  words_.push_back(std::move(word));
  return id;
}

void Extractor::portWords() {
  std::map<std::tuple<std::string, int, char>, std::vector<std::pair<int, int>>> buses;
  int first = static_cast<int>(terminals_.size() - snapshot_.ports.size());
  for (size_t p = 0; p < snapshot_.ports.size(); ++p) {
    const Port& port = snapshot_.ports[p];
    const Terminal& terminal = terminals_[first + p];
    if (terminal.sinkNet < 0 && terminal.sourceNet < 0) continue;
    std::string bus;
    int index = 0;
    if (!busBit(port.name, bus, index)) continue;
    buses[{bus, static_cast<int>(port.direction), port.side}].push_back({index, first + static_cast<int>(p)});
  }
  std::map<std::pair<std::string, int>, int> busIds;
  for (auto& entry : buses) {
    auto& bits = entry.second;
    int bus = busIds.emplace(std::make_pair(std::get<0>(entry.first), std::get<1>(entry.first)),
                             static_cast<int>(busIds.size()))
                  .first->second;
    for (auto& bit : bits) terminals_[bit.second].bus = bus;
    if (bits.size() < 2) continue;
    std::sort(bits.begin(), bits.end());
    WordInfo word;
    word.kind = WordKind::Port;
    word.orderedBy = OrderedBy::Pin;
    word.ordered = true;
    for (auto& bit : bits) word.terminals.push_back(bit.second);
    bool output = std::get<1>(entry.first) == static_cast<int>(Direction::Output);
    word.classKey = {2, output ? 1 : 0, static_cast<int>(bits.size())};
    addWord(std::move(word));
  }
}

void Extractor::macroWords() {
  std::map<std::pair<int, std::string>, std::vector<std::pair<int, int>>> buses;
  for (size_t t = 0; t < terminals_.size(); ++t) {
    const Terminal& terminal = terminals_[t];
    if (terminal.kind != TerminalKind::MacroPin) continue;
    std::string bus;
    int index = 0;
    if (!busBit(netlist_.pinName(terminal.cell, terminal.pin), bus, index)) continue;
    buses[{terminal.cell, bus}].push_back({index, static_cast<int>(t)});
  }
  for (auto& entry : buses) {
    auto& bits = entry.second;
    if (bits.size() < 2) continue;
    std::sort(bits.begin(), bits.end());
    int cell = entry.first.first;
    const Master& master = snapshot_.masters[snapshot_.insts[cell].master];
    // edge of each pin in the master frame, from its shapes
    std::vector<std::pair<double, int>> placed;
    std::map<int, int> edgeVotes;
    std::vector<std::pair<double, double>> centers;
    for (auto& bit : bits) {
      const MasterPin& pin = master.pins[terminals_[bit.second].pin];
      double x = 0, y = 0;
      int shapes = 0;
      for (auto& shape : pin.shapes) {
        x += (shape.box.x0 + shape.box.x1) / 2.0;
        y += (shape.box.y0 + shape.box.y1) / 2.0;
        ++shapes;
      }
      if (shapes) {
        x /= shapes;
        y /= shapes;
      }
      centers.push_back({x, y});
      double distances[4] = {x, static_cast<double>(master.width) - x, y,
                             static_cast<double>(master.height) - y};
      int edge = static_cast<int>(std::min_element(distances, distances + 4) - distances);
      ++edgeVotes[edge];
    }
    int edge = std::max_element(edgeVotes.begin(), edgeVotes.end(),
                                [](auto& a, auto& b) { return a.second < b.second; })->first;
    for (size_t i = 0; i < bits.size(); ++i)
      placed.push_back({edge < 2 ? centers[i].second : centers[i].first, bits[i].second});
    std::stable_sort(placed.begin(), placed.end());
    if (placed.front().second != bits.front().second && placed.back().second == bits.front().second)
      std::reverse(placed.begin(), placed.end());
    WordInfo word;
    word.kind = WordKind::Macro;
    word.orderedBy = OrderedBy::Pin;
    word.ordered = true;
    word.macroCell = cell;
    for (auto& bit : placed) word.terminals.push_back(bit.second);
    bool output = terminals_[bits.front().second].sourceNet >= 0;
    word.classKey = {1, snapshot_.insts[cell].master, output ? 1 : 0, static_cast<int>(bits.size())};
    for (char c : entry.first.second) word.classKey.push_back(c);
    addWord(std::move(word));
  }
}

// Pipeline stage: register steps from the nearest port or macro, raised to
// one step after every register read through a path that counts. The
// nearest port alone put a sum register that reads a carry-in port on the
// step of its own operands, and the two were split as one group. A read
// inside one loop, or between two registers that both hold their own value
// (an accumulator's lower bits, an enabled register reading another), adds
// no step, so the bits of an accumulator stay on one step.
void Extractor::computeStages() {
  const auto& registers = netlist_.registers();
  stage_.assign(registers.size(), -1);
  std::vector<int> distance(terminals_.size(), -1);
  std::vector<int> queue;
  for (size_t t = 0; t < terminals_.size(); ++t) {
    TerminalKind kind = terminals_[t].kind;
    if ((kind == TerminalKind::Port || kind == TerminalKind::MacroPin) && terminals_[t].sourceNet >= 0) {
      distance[t] = 0;
      queue.push_back(static_cast<int>(t));
    }
  }
  for (size_t head = 0; head < queue.size(); ++head) {
    int t = queue[head];
    for (auto& sink : sourceSinks_[t]) {
      int s = sink.first;
      if (terminals_[s].kind != TerminalKind::Register || distance[s] >= 0) continue;
      distance[s] = distance[t] + 1;
      queue.push_back(s);
    }
  }
  auto reached = [&](int t) { return terminals_[t].kind == TerminalKind::Register && distance[t] > 0; };

  // feedback loops among the reached registers, iterative Tarjan; loops come
  // out after every loop that they feed
  std::vector<int> loop(terminals_.size(), -1), low(terminals_.size(), -1), order(terminals_.size(), -1);
  std::vector<char> onStack(terminals_.size(), 0);
  std::vector<int> stack;
  std::vector<std::vector<int>> loops;
  int counter = 0;
  for (size_t root = 0; root < terminals_.size(); ++root) {
    if (!reached(static_cast<int>(root)) || order[root] >= 0) continue;
    std::vector<std::pair<int, size_t>> frames{{static_cast<int>(root), 0}};
    order[root] = low[root] = counter++;
    stack.push_back(static_cast<int>(root));
    onStack[root] = 1;
    while (!frames.empty()) {
      auto& [t, next] = frames.back();
      if (next < sourceSinks_[t].size()) {
        int s = sourceSinks_[t][next++].first;
        if (!reached(s)) continue;
        if (order[s] < 0) {
          order[s] = low[s] = counter++;
          stack.push_back(s);
          onStack[s] = 1;
          frames.push_back({s, 0});
        } else if (onStack[s]) {
          low[t] = std::min(low[t], order[s]);
        }
        continue;
      }
      int done = t;
      frames.pop_back();
      if (!frames.empty()) low[frames.back().first] = std::min(low[frames.back().first], low[done]);
      if (low[done] != order[done]) continue;
      loops.emplace_back();
      for (int member = -1; member != done;) {
        member = stack.back();
        stack.pop_back();
        onStack[member] = 0;
        loop[member] = static_cast<int>(loops.size()) - 1;
        loops.back().push_back(member);
      }
    }
  }

  // longest path over the steps that count, feeding loops first
  std::vector<char> holds(terminals_.size(), 0);
  for (size_t t = 0; t < terminals_.size(); ++t)
    if (reached(static_cast<int>(t)))
      for (auto& sink : sourceSinks_[t]) holds[t] = holds[t] || sink.first == static_cast<int>(t);
  for (size_t k = loops.size(); k-- > 0;) {
    for (int t : loops[k]) {
      for (auto& sink : sourceSinks_[t]) {
        int s = sink.first;
        if (!reached(s) || loop[s] == static_cast<int>(k) || (holds[t] && holds[s])) continue;
        distance[s] = std::max(distance[s], distance[t] + 1);
      }
    }
  }
  for (size_t r = 0; r < registers.size(); ++r) stage_[r] = distance[registerTerminal_[r]];
}

std::vector<int> Extractor::support(int terminal) const {
  std::vector<int> items;
  for (auto& source : sinkSources_[terminal]) items.push_back(source.first);
  return items;
}

void Extractor::registerWords() {
  const auto& registers = netlist_.registers();
  std::map<std::vector<int>, std::vector<int>> groups;
  for (size_t r = 0; r < registers.size(); ++r) {
    const RegisterBit& bit = registers[r];
    if (bit.outputNet < 0 || !dataNet(bit.outputNet)) continue;
    std::vector<int> key{stage_[r], clockRoot_[bit.cell]};
    key.push_back(static_cast<int>(resetRoots_[bit.cell].size()));
    key.insert(key.end(), resetRoots_[bit.cell].begin(), resetRoots_[bit.cell].end());
    key.insert(key.end(), enableKeys_[r].begin(), enableKeys_[r].end());
    groups[key].push_back(static_cast<int>(r));
  }
  // earlier stages first, so that later groups see their sources as words
  std::vector<std::pair<int, const std::vector<int>*>> ordered;
  registerGroup_.assign(registers.size(), -1);
  int index = 0;
  for (auto& entry : groups) {
    for (int r : entry.second) registerGroup_[r] = index;
    int stage = entry.first[0];
    ordered.push_back({stage < 0 ? 1 << 30 : stage, &entry.second});
    ++index;
  }
  std::stable_sort(ordered.begin(), ordered.end(),
                   [](auto& a, auto& b) { return a.first < b.first; });
  for (size_t i = 0; i < ordered.size();) {
    size_t j = i;
    std::vector<std::pair<const std::vector<int>*, int>> batch;
    while (j < ordered.size() && ordered[j].first == ordered[i].first) {
      batch.push_back({ordered[j].second, registerGroup_[ordered[j].second->front()]});
      ++j;
    }
    // groups of one stage split independently of each other
    for (auto& item : batch) splitGroup(*item.first, item.second);
    i = j;
  }
}

// a word when the terminal is in one, else its candidate group; a port bus
// placed on two sides is one class
std::pair<int, int> Extractor::sourceClass(int terminal) const {
  const Terminal& t = terminals_[terminal];
  if (t.bus >= 0) return {3, t.bus};
  if (t.word >= 0) return {0, t.word};
  if (t.kind == TerminalKind::Register) return {1, registerGroup_[t.registerBit]};
  return {2, terminal};
}

// A source word is broadcast to the group when bits that read the same bits
// of it differ in what else they read (lanes, read ports), and common when
// every bit reads it alike (an address); neither joins bits.
void Extractor::splitGroup(const std::vector<int>& group, int groupKey) {
  using Class = std::pair<int, int>;
  std::map<int, int> local;
  for (size_t i = 0; i < group.size(); ++i) local[registerTerminal_[group[i]]] = static_cast<int>(i);
  UnionFind joined(group.size());

  // A bit of the group that a bit reads is its peer when everything else that
  // it reads is read by the reader too (the lower bits of an accumulator or a
  // counter). Any other is a word of its own in the same group (operands
  // beside a sum that also reads a carry-in port, all under one enable) and
  // is read like a source word.
  std::vector<std::vector<int>> inputs(group.size());
  for (size_t i = 0; i < group.size(); ++i)
    for (auto& source : sinkSources_[registerTerminal_[group[i]]]) inputs[i].push_back(source.first);
  auto peer = [&](size_t i, int j) {
    int own = registerTerminal_[group[j]];
    int reader = registerTerminal_[group[i]];
    for (int source : inputs[j])
      if (source != own && source != reader && !std::binary_search(inputs[i].begin(), inputs[i].end(), source))
        return false;
    return true;
  };
  const Class sameGroup{5, groupKey};

  std::vector<std::map<Class, std::vector<int>>> reads(group.size()), fullReads(group.size());
  std::vector<std::vector<int>> everything(group.size()), fullEverything(group.size());
  for (size_t i = 0; i < group.size(); ++i) {
    for (auto& source : sinkSources_[registerTerminal_[group[i]]]) {
      auto near = local.find(source.first);
      if (near != local.end()) {
        if (near->second == static_cast<int>(i) || peer(i, near->second)) continue;
        fullEverything[i].push_back(source.first);
        fullReads[i][sameGroup].push_back(source.first);
        if (source.second > coneDepth_) continue;
        everything[i].push_back(source.first);
        reads[i][sameGroup].push_back(source.first);
        continue;
      }
      fullEverything[i].push_back(source.first);
      fullReads[i][sourceClass(source.first)].push_back(source.first);
      if (source.second > coneDepth_) continue;
      everything[i].push_back(source.first);
      reads[i][sourceClass(source.first)].push_back(source.first);
    }
    sortUnique(everything[i]);
    sortUnique(fullEverything[i]);
    for (auto& entry : reads[i]) sortUnique(entry.second);
    for (auto& entry : fullReads[i]) sortUnique(entry.second);
  }
  // selects in front of each bit; enables are in the signature already
  std::vector<std::vector<int>> controls(group.size());
  for (size_t i = 0; i < group.size(); ++i) {
    for (auto& cell : sinkCells_[registerTerminal_[group[i]]]) {
      if (cell.second > coneDepth_) continue;
      for (int pin : netlist_.model(cell.first).inputs) {
        int net = netlist_.net(cell.first, pin);
        if (net >= 0 && controlKind_[net] == static_cast<int>(ControlKind::Select))
          controls[i].push_back(netlist_.rootNet(net));
      }
    }
    sortUnique(controls[i]);
  }

  // what else a bit reads counts its selects too, so two read ports that
  // differ only in their select nets are copies
  for (size_t i = 0; i < group.size(); ++i)
    for (int net : controls[i]) everything[i].push_back(-1 - net);

  std::map<Class, std::vector<int>> readers;
  for (size_t i = 0; i < group.size(); ++i)
    for (auto& entry : reads[i]) readers[entry.first].push_back(static_cast<int>(i));
  // A bit that two copies read (the same bits of the word, different
  // elsewhere) is broadcast even where most readers of its word are not
  // copies, as a scalar that two lanes select beside a host read port. The
  // whole cones decide, since high product bits cut at cone_depth look
  // like copies.
  std::set<Class> excluded, commons;
  std::set<int> broadcast;
  for (auto& entry : readers) {
    auto& list = entry.second;
    std::map<std::vector<int>, std::set<std::vector<int>>> sameRead;
    for (int i : list) sameRead[reads[i][entry.first]].insert(everything[i]);
    size_t copies = 0;
    for (int i : list)
      if (sameRead[reads[i][entry.first]].size() > 1) ++copies;
    std::map<std::vector<int>, std::set<std::vector<int>>> sameFullRead;
    for (int i : list) sameFullRead[fullReads[i][entry.first]].insert(fullEverything[i]);
    for (auto& [bits, others] : sameFullRead)
      if (others.size() > 1) broadcast.insert(bits.begin(), bits.end());
    bool common = list.size() > 1 && sameRead.size() == 1;
    if (common) commons.insert(entry.first);
    if (common || (list.size() > 1 && copies * 2 >= list.size())) excluded.insert(entry.first);
  }

  // feedback (accumulators, counters) joins the bits of the group read
  std::vector<bool> feedback(group.size(), false);
  for (size_t i = 0; i < group.size(); ++i) {
    int t = registerTerminal_[group[i]];
    for (auto& source : sinkSources_[t])
      if (source.first == t && source.second <= coneDepth_) feedback[i] = true;
  }
  std::map<int, bool> derived;
  auto derivedCell = [&](int cell) {
    auto known = derived.find(cell);
    if (known != derived.end()) return known->second;
    std::set<Class> classes;
    bool outside = true;
    for (auto& source : cellSources_[cell]) {
      if (source.second > coneDepth_) continue;
      Class k = sourceClass(source.first);
      classes.insert(k);
      outside = outside && (excluded.count(k) || broadcast.count(source.first));
    }
    return derived[cell] = classes.size() <= 1 || outside;
  };
  std::map<int, int> owner;
  for (size_t i = 0; i < group.size(); ++i) {
    int t = registerTerminal_[group[i]];
    for (auto& source : sinkSources_[t]) {
      if (source.second > coneDepth_ || !feedback[i]) continue;
      auto found = local.find(source.first);
      if (found != local.end() && feedback[found->second] && peer(i, found->second))
        joined.join(static_cast<int>(i), found->second);
    }
    for (auto& cell : sinkCells_[t]) {
      if (cell.second > coneDepth_ || derivedCell(cell.first)) continue;
      auto found = owner.find(cell.first);
      if (found == owner.end())
        owner[cell.first] = static_cast<int>(i);
      else
        joined.join(static_cast<int>(i), found->second);
    }
  }
  for (auto& entry : readers) {
    if (excluded.count(entry.first)) continue;
    std::map<int, int> firstReader;
    for (int i : entry.second) {
      for (int source : reads[i][entry.first]) {
        if (broadcast.count(source)) continue;
        auto found = firstReader.find(source);
        if (found == firstReader.end())
          firstReader[source] = i;
        else
          joined.join(found->second, i);
      }
    }
  }
  std::vector<bool> lone(group.size());
  {
    std::vector<int> count(group.size(), 0);
    for (size_t i = 0; i < group.size(); ++i) ++count[joined.find(static_cast<int>(i))];
    for (size_t i = 0; i < group.size(); ++i) lone[i] = count[joined.find(static_cast<int>(i))] == 1;
  }
  // A word read one distinct bit per reader is a bus that its readers copy.
  // A plain word is split later by the words that it feeds, so its readers
  // must read alike besides (two lanes of SRAM reads, each mixed with its
  // half of one plain key register, stay two words).
  for (auto& entry : readers) {
    if (excluded.count(entry.first) || entry.second.size() < 2) continue;
    std::set<int> bits;
    bool sliced = true;
    auto others = [&](int i) {
      std::vector<Class> list;
      for (auto& item : reads[i])
        if (item.first != entry.first) list.push_back(item.first);
      return list;
    };
    std::vector<Class> besides = others(entry.second.front());
    bool plainSource = entry.first.first == 0 && words_[entry.first.second].plain;
    for (int i : entry.second) {
      const auto& read = reads[i][entry.first];
      sliced = sliced && lone[i] && read.size() == 1 && bits.insert(read.front()).second &&
               (!plainSource || others(i) == besides);
    }
    if (!sliced) continue;
    for (int i : entry.second) joined.join(entry.second.front(), i);
  }

  std::vector<int> size(group.size(), 0);
  for (size_t i = 0; i < group.size(); ++i) ++size[joined.find(static_cast<int>(i))];
  // Bits read count by number, except the bits of a word that every bit
  // reads alike (an address), which count by which they are, as do selects.
  std::map<std::pair<std::vector<std::pair<Class, std::vector<int>>>, std::vector<int>>, int> shapes;
  for (size_t i = 0; i < group.size(); ++i) {
    if (size[joined.find(static_cast<int>(i))] != 1 || reads[i].empty()) continue;
    std::vector<std::pair<Class, std::vector<int>>> read;
    for (auto& entry : reads[i])
      read.push_back({entry.first, commons.count(entry.first) ? entry.second
                                                              : std::vector<int>{static_cast<int>(entry.second.size())}});
    auto shape = std::make_pair(read, controls[i]);
    auto found = shapes.find(shape);
    if (found == shapes.end())
      shapes[shape] = static_cast<int>(i);
    else
      joined.join(static_cast<int>(i), found->second);
  }

  std::fill(size.begin(), size.end(), 0);
  for (size_t i = 0; i < group.size(); ++i) ++size[joined.find(static_cast<int>(i))];
  std::map<std::vector<int>, int> profiles;
  for (size_t i = 0; i < group.size(); ++i) {
    if (size[joined.find(static_cast<int>(i))] >= minWidth_ || controls[i].empty()) continue;
    auto found = profiles.find(controls[i]);
    if (found == profiles.end())
      profiles[controls[i]] = static_cast<int>(i);
    else
      joined.join(static_cast<int>(i), found->second);
  }

  std::map<int, std::vector<int>> parts;
  for (size_t i = 0; i < group.size(); ++i)
    parts[joined.find(static_cast<int>(i))].push_back(registerTerminal_[group[i]]);
  for (auto& part : parts) {
    if (part.second.size() < 2) continue;
    WordInfo word;
    word.kind = WordKind::Register;
    word.terminals = part.second;
    word.stage = stage_[terminals_[part.second.front()].registerBit];
    word.classKey = {0, groupKey};
    word.plain = std::all_of(part.second.begin(), part.second.end(), [&](int t) { return lone[local[t]]; });
    addWord(std::move(word));
  }
}

// A plain register (bits that only copy a source word) takes the whole
// source word, so lane operands loaded from one input bus come out as one
// word; it is split again where its bits feed disjoint words.
void Extractor::splitPlainWords() {
  size_t count = words_.size();
  for (size_t w = 0; w < count; ++w) {
    if (!words_[w].plain) continue;
    std::vector<int> bits = words_[w].terminals;
    UnionFind parts(bits.size());
    std::map<int, int> firstFeeder;
    for (size_t i = 0; i < bits.size(); ++i) {
      for (auto& sink : sourceSinks_[bits[i]]) {
        int fed = terminals_[sink.first].word;
        if (fed < 0 || fed == static_cast<int>(w)) continue;
        auto found = firstFeeder.find(fed);
        if (found == firstFeeder.end())
          firstFeeder[fed] = static_cast<int>(i);
        else
          parts.join(found->second, static_cast<int>(i));
      }
    }
    std::map<int, std::vector<int>> split;
    for (size_t i = 0; i < bits.size(); ++i) split[parts.find(static_cast<int>(i))].push_back(bits[i]);
    if (split.size() < 2) continue;
    for (int t : bits) terminals_[t].word = -1;
    bool first = true;
    for (auto& part : split) {
      if (part.second.size() < 2) continue;
      WordInfo word = words_[w];
      word.terminals = part.second;
      if (first) {
        words_[w] = word;
        for (int t : part.second) terminals_[t].word = static_cast<int>(w);
        first = false;
      } else {
        addWord(std::move(word));
      }
    }
    if (first) words_[w].terminals.clear();
  }
  words_.erase(std::remove_if(words_.begin(), words_.end(),
                              [](const WordInfo& word) { return word.terminals.empty(); }),
               words_.end());
  for (auto& terminal : terminals_) terminal.word = -1;
  for (size_t w = 0; w < words_.size(); ++w)
    for (int t : words_[w].terminals) terminals_[t].word = static_cast<int>(w);
}

// word numbers from structure and geometry, never from names or file order
void Extractor::numberWords() {
  std::vector<int> order(words_.size());
  std::iota(order.begin(), order.end(), 0);
  auto key = [&](int w) {
    const WordInfo& word = words_[w];
    return std::make_tuple(static_cast<int>(word.kind), word.stage,
                           -static_cast<int>(word.terminals.size()), word.centerY, word.centerX);
  };
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return key(a) < key(b); });
  std::vector<WordInfo> sorted;
  for (int w : order) sorted.push_back(std::move(words_[w]));
  words_.swap(sorted);
  for (size_t w = 0; w < words_.size(); ++w)
    for (int t : words_[w].terminals) terminals_[t].word = static_cast<int>(w);
}

// support inclusion, then forward cones, then internal cones for ties; a
// tie that only the internal cones break follows the carries
void Extractor::orderBySupport(int w) {
  WordInfo& word = words_[w];
  size_t width = word.terminals.size();
  // a bit's own feedback says nothing about order; the lower bits of its own
  // word that it reads (an accumulator) do
  std::vector<std::vector<int>> supports(width);
  for (size_t i = 0; i < width; ++i) {
    for (int source : support(word.terminals[i]))
      if (source != word.terminals[i]) supports[i].push_back(source);
  }
  // equal sizes fall back on cone sizes, never on the order of the database
  std::vector<int> order(width);
  std::iota(order.begin(), order.end(), 0);
  auto key = [&](int bit) {
    int t = word.terminals[bit];
    return std::make_tuple(supports[bit].size(), sinkCells_[t].size(), -static_cast<int>(sourceSinks_[t].size()));
  };
  std::sort(order.begin(), order.end(), [&](int a, int b) { return key(a) < key(b); });
  if (supports[order.front()].empty()) return;
  // tie groups of equal supports, which must nest
  std::vector<std::vector<int>> ties;
  for (size_t k = 0; k < width; ++k) {
    int bit = order[k];
    if (!ties.empty() && supports[ties.back().front()] == supports[bit]) {
      ties.back().push_back(bit);
      continue;
    }
    // synthesis leaves a few redundant inputs in some cones, so a lower bit
    // may read a few sources that the next one does not
    if (!ties.empty()) {
      const auto& lower = supports[ties.back().front()];
      std::vector<int> extra;
      std::set_difference(lower.begin(), lower.end(), supports[bit].begin(), supports[bit].end(),
                          std::back_inserter(extra));
      if (extra.size() > lower.size() / 20) return;
    }
    ties.push_back({bit});
  }
  if (ties.size() < 2) return;
  OrderedBy how = OrderedBy::Support;
  for (auto& tie : ties) {
    if (tie.size() < 2) continue;
    // forward: a lower bit reaches a superset of what a higher bit reaches
    std::vector<std::vector<int>> forward(tie.size()), internal(tie.size());
    for (size_t i = 0; i < tie.size(); ++i) {
      for (auto& sink : sourceSinks_[word.terminals[tie[i]]]) forward[i].push_back(sink.first);
      for (auto& cell : sinkCells_[word.terminals[tie[i]]]) internal[i].push_back(cell.first);
      sortUnique(forward[i]);
      sortUnique(internal[i]);
    }
    auto chain = [&](std::vector<std::vector<int>>& sets, bool descending, std::vector<int>& out) {
      std::vector<int> index(sets.size());
      std::iota(index.begin(), index.end(), 0);
      std::sort(index.begin(), index.end(), [&](int a, int b) {
        return descending ? sets[a].size() > sets[b].size() : sets[a].size() < sets[b].size();
      });
      for (size_t k = 1; k < index.size(); ++k) {
        auto& small = descending ? sets[index[k]] : sets[index[k - 1]];
        auto& large = descending ? sets[index[k - 1]] : sets[index[k]];
        if (small.size() == large.size()) return false;
        if (!std::includes(large.begin(), large.end(), small.begin(), small.end())) return false;
      }
      out = index;
      return true;
    };
    std::vector<int> index;
    if (chain(forward, true, index)) {
      if (how == OrderedBy::Support) how = OrderedBy::Cone;
    } else if (chain(internal, false, index)) {
      how = OrderedBy::Carry;
    } else {
      return;
    }
    std::vector<int> sorted;
    for (int i : index) sorted.push_back(tie[i]);
    tie = sorted;
  }
  std::vector<int> terminals;
  for (auto& tie : ties)
    for (int bit : tie) terminals.push_back(word.terminals[bit]);
  word.terminals = terminals;
  word.ordered = true;
  word.orderedBy = how;
}

// bit i of one word meets only bit i of the other
void Extractor::propagateOrder() {
  for (;;) {
    std::vector<std::pair<int, std::vector<int>>> changes;
    for (size_t v = 0; v < words_.size(); ++v) {
      if (words_[v].ordered) continue;
      const WordInfo& word = words_[v];
      std::map<int, std::vector<std::pair<int, int>>> partners;  // word -> (bit of v, index in word)
      for (size_t i = 0; i < word.terminals.size(); ++i) {
        int t = word.terminals[i];
        for (auto& source : sinkSources_[t]) {
          int u = terminals_[source.first].word;
          if (u >= 0 && u != static_cast<int>(v) && words_[u].ordered)
            partners[u].push_back({static_cast<int>(i), terminals_[source.first].index});
        }
        for (auto& sink : sourceSinks_[t]) {
          int u = terminals_[sink.first].word;
          if (u >= 0 && u != static_cast<int>(v) && words_[u].ordered)
            partners[u].push_back({static_cast<int>(i), terminals_[sink.first].index});
        }
      }
      int best = -1;
      std::vector<int> bestOrder;
      for (auto& entry : partners) {
        auto pairs = entry.second;
        sortUnique(pairs);
        std::vector<int> mate(word.terminals.size(), -1);
        std::set<int> used;
        bool aligned = true;
        for (auto& pair : pairs) {
          if (mate[pair.first] >= 0 || !used.insert(pair.second).second) {
            aligned = false;
            break;
          }
          mate[pair.first] = pair.second;
        }
        if (!aligned || std::count(mate.begin(), mate.end(), -1) > 0) continue;
        auto rank = [&](int u) { return std::make_pair(static_cast<int>(words_[u].orderedBy), u); };
        if (best >= 0 && rank(best) < rank(entry.first)) continue;
        std::vector<int> order(word.terminals.size());
        std::iota(order.begin(), order.end(), 0);
        std::sort(order.begin(), order.end(), [&](int a, int b) { return mate[a] < mate[b]; });
        best = entry.first;
        bestOrder.clear();
        for (int i : order) bestOrder.push_back(word.terminals[i]);
      }
      if (best >= 0) changes.push_back({static_cast<int>(v), bestOrder});
    }
    if (changes.empty()) return;
    for (auto& change : changes) {
      WordInfo& word = words_[change.first];
      word.terminals = change.second;
      word.ordered = true;
      word.orderedBy = OrderedBy::Propagated;
      for (size_t i = 0; i < word.terminals.size(); ++i)
        terminals_[word.terminals[i]].index = static_cast<int>(i);
    }
  }
}

// bits run up the rows, so the lowest cell is bit 0
void Extractor::orderByPlacement(int w) {
  WordInfo& word = words_[w];
  std::stable_sort(word.terminals.begin(), word.terminals.end(), [&](int a, int b) {
    double ya = terminalY(a), yb = terminalY(b);
    return ya != yb ? ya < yb : terminalX(a) < terminalX(b);
  });
  word.ordered = true;
  word.orderedBy = OrderedBy::Placement;
}

// supports of cells in terminals, and the cells of their cones through logic
std::vector<int> Extractor::cellSupport(int cell) const {
  std::vector<int> support;
  for (auto& source : cellSources_[cell]) support.push_back(source.first);
  sortUnique(support);
  return support;
}

std::vector<int> Extractor::coneCells(int cell) const {
  std::vector<int> cone, stack{cell};
  std::set<int> seen;
  while (!stack.empty()) {
    int c = stack.back();
    stack.pop_back();
    if (!seen.insert(c).second) continue;
    cone.push_back(c);
    for (int pin : netlist_.model(c).inputs) {
      int net = netlist_.net(c, pin);
      PinRef source = netlist_.driver(net);
      if (dataNet(net) && netSource_[net] < 0 && source.cell >= 0 &&
          netlist_.cells()[source.cell].role == CellRole::Logic)
        stack.push_back(source.cell);
    }
  }
  sortUnique(cone);
  return cone;
}

// Results that no cell reads (a product kept as a net while synthesis feeds
// the accumulator from its own copy of the logic) are arith words when their
// supports nest and cover the low bits of each source word. Equal supports
// (the upper half of a product) are ordered by their internal cones, which
// grow along the carries; the final sum gates of each bit are off the next
// bit's cone, so a lower cone may miss two cells of the higher. Below the
// lowest kept bit the word takes the cells that feed the following logic
// with the next smaller support, where one reaches more of the following
// word's bits than any other. The word joins no datapath and is no slice
// destination: the kept gates are a copy that feeds nothing, and a partial
// product that reaches a lower kept bit through them would leave the column
// of its weight.
void Extractor::arithWords() {
  const auto& cells = netlist_.cells();
  const auto& nets = netlist_.nets();
  constexpr size_t missing = 2;

  // loads of a net through its buffers and inverters, ports as -1
  auto loadsOf = [&](int net) {
    std::vector<int> loads, stack{net};
    std::set<int> seen;
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (n < 0 || !seen.insert(n).second) continue;
      for (auto& load : nets[n].loads) {
        if (load.cell < 0) {
          loads.push_back(-1);
          continue;
        }
        const MasterModel& model = netlist_.model(load.cell);
        if (cells[load.cell].role == CellRole::Logic && (model.buffer || model.inverter))
          stack.push_back(netlist_.net(load.cell, model.outputPins[0]));
        else
          loads.push_back(load.cell);
      }
    }
    sortUnique(loads);
    return loads;
  };
  // the source words of a cell, or none when a source is in no word unless
  // such sources are let pass
  auto sourceWords = [&](int cell, bool loose) {
    std::vector<int> list;
    for (auto& source : cellSources_[cell]) {
      int w = terminals_[source.first].word;
      if (w < 0 && loose) continue;
      if (w < 0) return std::vector<int>{};
      list.push_back(w);
    }
    sortUnique(list);
    return list;
  };
  // the support holds bits 0 to some m of each of its words
  auto lowBits = [&](const std::vector<int>& support) {
    std::map<int, std::vector<int>> perWord;
    for (int t : support) perWord[terminals_[t].word].push_back(terminals_[t].index);
    for (auto& [w, indices] : perWord) {
      if (!words_[w].ordered) return false;
      std::sort(indices.begin(), indices.end());
      for (size_t i = 0; i < indices.size(); ++i)
        if (indices[i] != static_cast<int>(i)) return false;
    }
    return true;
  };

  std::map<std::vector<int>, std::vector<int>> kept, feeding;
  for (size_t c = 0; c < cells.size(); ++c) {
    const MasterModel& model = netlist_.model(static_cast<int>(c));
    if (cells[c].role != CellRole::Logic || model.buffer || model.inverter || model.outputPins.size() != 1)
      continue;
    int out = netlist_.net(static_cast<int>(c), model.outputPins[0]);
    if (!dataNet(out) || netSource_[out] >= 0) continue;
    std::vector<int> mine = sourceWords(static_cast<int>(c), false);
    if (mine.empty()) continue;
    std::vector<int> loads = loadsOf(out);
    if (loads.empty()) {
      kept[mine].push_back(static_cast<int>(c));
      continue;
    }
    for (int load : loads) {
      if (load < 0 || cells[load].role != CellRole::Logic) continue;
      // A lone bit beside the following logic (a clear or carry-in port) is
      // in no word. The area script feeds product bit 0 to one adder gate
      // that also reads the clear, which hid the bit.
      std::vector<int> theirs = sourceWords(load, true);
      if (theirs.size() > mine.size() && std::includes(theirs.begin(), theirs.end(), mine.begin(), mine.end())) {
        feeding[mine].push_back(static_cast<int>(c));
        break;
      }
    }
  }

  for (auto& [sources, group] : kept) {
    if (group.size() < 2) continue;
    std::vector<std::vector<int>> supports, cones;
    for (int cell : group) {
      supports.push_back(cellSupport(cell));
      cones.push_back(coneCells(cell));
    }
    std::vector<int> order(group.size());
    std::iota(order.begin(), order.end(), 0);
    std::sort(order.begin(), order.end(), [&](int a, int b) {
      return std::make_pair(supports[a].size(), cones[a].size()) < std::make_pair(supports[b].size(), cones[b].size());
    });
    bool nested = lowBits(supports[order[0]]);
    bool tied = false;
    for (size_t k = 1; k < order.size() && nested; ++k) {
      const auto& low = supports[order[k - 1]];
      const auto& high = supports[order[k]];
      nested = lowBits(high) && std::includes(high.begin(), high.end(), low.begin(), low.end());
      if (!nested || low != high) continue;
      tied = true;
      std::vector<int> extra;
      const auto& lowCone = cones[order[k - 1]];
      const auto& highCone = cones[order[k]];
      std::set_difference(lowCone.begin(), lowCone.end(), highCone.begin(), highCone.end(), std::back_inserter(extra));
      nested = lowCone.size() < highCone.size() && extra.size() <= missing + 1;
    }
    if (!nested) continue;
    std::vector<int> chain;
    for (int i : order) chain.push_back(group[i]);

    // bits below the lowest kept one
    const std::vector<int>& candidates = feeding[sources];
    for (;;) {
      std::vector<int> lowest = cellSupport(chain.front());
      size_t best = 0;
      std::vector<int> next;
      for (int cell : candidates) {
        std::vector<int> support = cellSupport(cell);
        if (support.size() >= lowest.size() || support.size() < best || !lowBits(support) ||
            !std::includes(lowest.begin(), lowest.end(), support.begin(), support.end()))
          continue;
        if (support.size() > best) next.clear();
        best = support.size();
        next.push_back(cell);
      }
      if (next.empty()) break;
      std::vector<std::vector<int>> reach;
      for (int cell : next) {
        reach.emplace_back();
        for (auto& sink : cellSinks_[cell]) reach.back().push_back(sink.first);
        sortUnique(reach.back());
      }
      int widest = 0;
      for (size_t i = 1; i < next.size(); ++i)
        if (reach[i].size() > reach[widest].size()) widest = static_cast<int>(i);
      bool unique = true;
      for (size_t i = 0; i < next.size(); ++i)
        unique = unique && (static_cast<int>(i) == widest ||
                            (reach[i].size() < reach[widest].size() &&
                             std::includes(reach[widest].begin(), reach[widest].end(), reach[i].begin(), reach[i].end())));
      if (!unique) break;
      chain.insert(chain.begin(), next[widest]);
    }
    if (static_cast<int>(chain.size()) < minWidth_) continue;

    WordInfo word;
    word.kind = WordKind::Arith;
    word.orderedBy = tied ? OrderedBy::Carry : OrderedBy::Support;
    word.ordered = true;
    for (int cell : chain) {
      Terminal terminal;
      terminal.cell = cell;
      terminal.pin = netlist_.model(cell).outputPins[0];
      terminal.sourceNet = netlist_.net(cell, terminal.pin);
      terminal.index = static_cast<int>(word.terminals.size());
      word.terminals.push_back(static_cast<int>(terminals_.size()));
      terminals_.push_back(terminal);
    }
    word.classKey = {4, static_cast<int>(chain.size())};
    for (auto* reach : {&sinkCells_, &sinkSources_, &sourceSinks_}) reach->resize(terminals_.size());

    addWord(std::move(word));
  }
}

void Extractor::wordLinks() {
  fanoutWords_.assign(words_.size(), {});
  faninWords_.assign(words_.size(), {});
  for (size_t v = 0; v < words_.size(); ++v) {
    for (int t : words_[v].terminals) {
      for (auto& source : sinkSources_[t]) {
        int u = terminals_[source.first].word;
        if (u < 0 || u == static_cast<int>(v)) continue;
        fanoutWords_[u].push_back(static_cast<int>(v));
        faninWords_[v].push_back(u);
      }
    }
  }
  for (auto& list : fanoutWords_) sortUnique(list);
  for (auto& list : faninWords_) sortUnique(list);
}

// class of a word with its width, which a register word's class leaves out
std::vector<int> Extractor::sizedClass(int word) const {
  std::vector<int> key = words_[word].classKey;
  if (words_[word].kind == WordKind::Register) key.push_back(static_cast<int>(words_[word].terminals.size()));
  return key;
}

// two of the words read the register file through the same logic
bool Extractor::sharedRead(int unit, const std::vector<int>& readers, UnionFind& units) {
  std::map<int, int> reader;
  for (size_t k = 0; k < readers.size(); ++k) {
    for (int t : words_[readers[k]].terminals) {
      for (auto& cell : sinkCells_[t]) {
        if (cell.second > coneDepth_) continue;
        bool fromFile = false;
        for (auto& source : cellSources_[cell.first]) {
          int w = terminals_[source.first].word;
          fromFile = fromFile || (w >= 0 && units.find(w) == unit);
        }
        if (!fromFile) continue;
        auto found = reader.find(cell.first);
        if (found == reader.end())
          reader[cell.first] = static_cast<int>(k);
        else if (found->second != static_cast<int>(k))
          return true;
      }
    }
  }
  return false;
}

// Broadcast rule: a unit (a word, or a register file) feeding several words
// of one class, or a word selecting among several (a write-back bus), cuts
// only if those words fall apart once every such candidate is taken out, so
// the two operands of one lane never make their bank a boundary.
std::vector<bool> Extractor::cutUnits(const std::vector<bool>& node, UnionFind& units) {
  size_t count = words_.size();
  std::map<int, std::vector<std::vector<int>>> sets;  // unit -> words of one class
  for (size_t w = 0; w < count; ++w) {
    if (!node[w]) continue;
    int unit = units.find(static_cast<int>(w));
    bool file = false;
    for (size_t m = 0; m < count; ++m)
      file = file || (m != w && node[m] && units.find(static_cast<int>(m)) == unit);
    // A register word reads as one class into registers of one signature
    // of any width (an operand decoded for a wide and a narrow adder). A
    // macro or a register file counts widths apart, so that an SRAM read by
    // a lane operand and by a wider host read register stays the lane's
    // anchor.
    bool anyWidth = !file && words_[w].kind == WordKind::Register;
    std::map<std::vector<int>, std::vector<int>> fed;
    for (size_t m = 0; m < count; ++m) {
      if (!node[m] || units.find(static_cast<int>(m)) != unit) continue;
      for (int v : fanoutWords_[m])
        if (node[v] && units.find(v) != unit) fed[anyWidth ? words_[v].classKey : sizedClass(v)].push_back(v);
    }
    for (auto& entry : fed) {
      sortUnique(entry.second);
      if (entry.second.size() < 2) continue;
      // a register file feeds its read ports apart; only one port read by
      // several words (shared read logic) is a broadcast
      if (file && !sharedRead(unit, entry.second, units)) continue;
      sets[unit].push_back(entry.second);
    }
    // a register file feeds as one
    std::map<std::vector<int>, std::vector<int>> feeders;
    std::set<int> feedingUnits;
    for (int u : faninWords_[w])
      if (node[u] && units.find(u) != unit && feedingUnits.insert(units.find(u)).second)
        feeders[sizedClass(u)].push_back(u);
    for (auto& entry : feeders) {
      if (entry.second.size() < 2) continue;
      // a sum takes all lower bits of its operands; a selection takes few
      bool selects = true;
      for (int t : words_[w].terminals) {
        std::map<int, int> taken;
        for (auto& source : sinkSources_[t]) ++taken[terminals_[source.first].word];
        for (int u : entry.second) selects = selects && taken[u] <= 2;
      }
      if (selects) sets[unit].push_back(entry.second);
    }
  }
  UnionFind parts(count);
  for (size_t v = 0; v < count; ++v) {
    if (node[v]) parts.join(static_cast<int>(v), units.find(static_cast<int>(v)));
    if (!node[v] || sets.count(units.find(static_cast<int>(v)))) continue;
    for (int u : faninWords_[v])
      if (node[u] && !sets.count(units.find(u))) parts.join(u, static_cast<int>(v));
  }
  std::vector<bool> cut(count, false);
  for (auto& entry : sets) {
    bool apart = false;
    for (auto& set : entry.second) {
      std::set<int> seen;
      for (int v : set) seen.insert(parts.find(v));
      apart = apart || seen.size() >= 2;
    }
    if (apart) cut[entry.first] = true;
  }
  return cut;
}

// Entry words of equal width form one register file when each bit of one
// meets exactly one bit of the other first (in the read multiplexers), and
// that pairing covers both words one to one.
void Extractor::findRegisterFiles(UnionFind& groups, std::vector<bool>& entry) {
  struct Nearest {
    int distance = 1 << 30;
    int partner = -1;  // -2 when two partners are equally near
  };
  // entries hold their value between writes, which lanes that share an
  // operand and one result multiplexer do not
  std::vector<char> holds(words_.size(), 0);
  for (size_t w = 0; w < words_.size(); ++w) {
    holds[w] = std::all_of(words_[w].terminals.begin(), words_[w].terminals.end(), [&](int t) {
      return std::any_of(sinkSources_[t].begin(), sinkSources_[t].end(),
                         [&](auto& source) { return source.first == t; });
    });
  }
  auto candidate = [&](int w) {
    return w >= 0 && words_[w].kind == WordKind::Register && holds[w] &&
           static_cast<int>(words_[w].terminals.size()) >= minWidth_;
  };
  std::vector<int> position(terminals_.size(), -1);
  for (size_t w = 0; w < words_.size(); ++w)
    for (size_t i = 0; i < words_[w].terminals.size(); ++i)
      position[words_[w].terminals[i]] = static_cast<int>(i);

  std::map<std::pair<int, int>, std::vector<Nearest>> nearest;
  auto note = [&](int u, int i, int v, int j, int distance) {
    auto& list = nearest[{u, v}];
    if (list.empty()) list.resize(words_[u].terminals.size());
    Nearest& entryBit = list[i];
    if (distance < entryBit.distance) {
      entryBit.distance = distance;
      entryBit.partner = j;
    } else if (distance == entryBit.distance && entryBit.partner != j) {
      entryBit.partner = -2;
    }
  };
  for (size_t c = 0; c < cellSources_.size(); ++c) {
    std::vector<std::tuple<int, int, int>> bits;  // word, position, distance
    for (auto& source : cellSources_[c]) {
      int w = terminals_[source.first].word;
      if (source.second <= coneDepth_ && candidate(w))
        bits.push_back({w, position[source.first], source.second});
    }
    for (size_t a = 0; a < bits.size(); ++a) {
      for (size_t b = 0; b < bits.size(); ++b) {
        auto [u, i, du] = bits[a];
        auto [v, j, dv] = bits[b];
        if (u == v || words_[u].terminals.size() != words_[v].terminals.size()) continue;
        note(u, i, v, j, std::max(du, dv));
      }
    }
  }
  // read logic selects: some word fed by both takes at most one bit of each
  // in every bit (an adder's operands meet bit for bit too, but its sum
  // takes all lower bits)
  auto selected = [&](int u, int v) {
    for (int fed : fanoutWords_[u]) {
      if (!std::binary_search(fanoutWords_[v].begin(), fanoutWords_[v].end(), fed)) continue;
      bool single = true;
      for (int t : words_[fed].terminals) {
        int fromU = 0, fromV = 0;
        for (auto& source : sinkSources_[t]) {
          int w = terminals_[source.first].word;
          fromU += w == u;
          fromV += w == v;
        }
        single = single && fromU <= 1 && fromV <= 1;
      }
      if (single) return true;
    }
    return false;
  };
  // entries take one write word; lanes gathered by a write-back multiplexer
  // are fed each by its own logic
  auto written = [&](int u, int v) {
    const auto& a = faninWords_[u];
    const auto& b = faninWords_[v];
    std::vector<int> common;
    std::set_intersection(a.begin(), a.end(), b.begin(), b.end(), std::back_inserter(common));
    return !common.empty();
  };
  for (auto& item : nearest) {
    auto [u, v] = item.first;
    if (u > v) continue;
    auto back = nearest.find({v, u});
    if (back == nearest.end()) continue;
    bool matched = true;
    for (size_t i = 0; i < item.second.size() && matched; ++i) {
      int j = item.second[i].partner;
      matched = j >= 0 && back->second[j].partner == static_cast<int>(i);
    }
    if (!matched || !selected(u, v) || !written(u, v)) continue;
    groups.join(u, v);
    entry[u] = entry[v] = true;
  }
}

std::string Extractor::functionKey(int cell) const {
  const MasterModel& model = netlist_.model(cell);
  std::string key;
  if (model.role == CellRole::Register) {
    for (auto& group : model.lib->sequentials) key += "ff:" + group.nextState.text() + ";";
    return key;
  }
  for (auto& output : model.functions) key += output.function->text() + ";";
  if (key.empty() && model.lib) key = model.lib->name;
  return key;
}

void Extractor::buildDatapaths(Extraction& result) {
  wordLinks();
  size_t count = words_.size();
  UnionFind groups(count);
  std::vector<bool> entry(count, false);
  findRegisterFiles(groups, entry);

  std::vector<bool> node(count, false);
  for (size_t w = 0; w < count; ++w) node[w] = static_cast<int>(words_[w].terminals.size()) >= minWidth_;
  std::vector<bool> cut = cutUnits(node, groups);
  // a cut word is a boundary; a cut register file keeps its entries and
  // read logic but does not link to what it feeds
  std::vector<bool> boundary(count, false);
  for (size_t w = 0; w < count; ++w) boundary[w] = node[w] && !entry[w] && cut[groups.find(static_cast<int>(w))];
  for (size_t v = 0; v < count; ++v) {
    if (!node[v] || boundary[v]) continue;
    for (int u : faninWords_[v]) {
      if (!node[u] || boundary[u]) continue;
      // split at registers: a register word joins only the logic in front of it
      if (stageSplit_ && u != static_cast<int>(v) && words_[u].kind == WordKind::Register &&
          !entry[u])
        continue;
      int unit = groups.find(u);
      if (cut[unit] && unit != groups.find(static_cast<int>(v))) continue;
      groups.join(u, static_cast<int>(v));
    }
  }

  // components, numbered by their first word
  std::map<int, std::vector<int>> components;
  for (size_t w = 0; w < count; ++w)
    if (node[w] && !boundary[w]) components[groups.find(static_cast<int>(w))].push_back(static_cast<int>(w));
  std::vector<std::vector<int>> members;
  for (auto& component : components) members.push_back(component.second);
  std::sort(members.begin(), members.end());

  // boundaries: the words next to a datapath that are not its members
  std::vector<int> memberOf(count, -1);
  std::vector<std::vector<int>> boundaryOf(count);
  std::vector<std::vector<int>> boundaries(members.size());
  for (size_t d = 0; d < members.size(); ++d)
    for (int w : members[d]) memberOf[w] = static_cast<int>(d);
  for (size_t d = 0; d < members.size(); ++d) {
    for (int w : members[d]) {
      for (auto* list : {&faninWords_[w], &fanoutWords_[w]})
        for (int u : *list)
          if (node[u] && memberOf[u] != static_cast<int>(d)) boundaries[d].push_back(u);
    }
    sortUnique(boundaries[d]);
    for (int u : boundaries[d]) boundaryOf[u].push_back(static_cast<int>(d));
  }

  // cells: between words of a datapath, reaching a member on one side
  const auto& cells = netlist_.cells();
  // a cell that serves several datapaths is a shared cell of each of them
  std::vector<std::vector<int>> cellPaths(cells.size());
  for (size_t c = 0; c < cells.size(); ++c) {
    if (cells[c].role != CellRole::Logic) continue;
    std::set<int> sinkPaths, sinkMember, sourcePaths, sourceMember;
    auto collect = [&](const Reach& reach, std::set<int>& paths, std::set<int>& member) {
      for (auto& item : reach) {
        int w = terminals_[item.first].word;
        if (w < 0) continue;
        if (memberOf[w] >= 0) {
          paths.insert(memberOf[w]);
          member.insert(memberOf[w]);
        }
        for (int d : boundaryOf[w]) paths.insert(d);
      }
    };
    collect(cellSinks_[c], sinkPaths, sinkMember);
    collect(cellSources_[c], sourcePaths, sourceMember);
    std::vector<int> candidates;
    for (int d : sinkPaths)
      if (sourcePaths.count(d) && (sinkMember.count(d) || sourceMember.count(d))) candidates.push_back(d);
    if (candidates.empty()) continue;
    // logic that reads the members of one datapath only (read logic) or
    // feeds the members of one datapath only (operand logic) belongs to it
    auto owner = [&](const std::set<int>& member) {
      int found = -1;
      for (int d : candidates)
        if (member.count(d)) found = found == -1 ? d : -2;
      return found;
    };
    // split at registers, logic belongs to the stage that it ends in
    int single = stageSplit_ ? owner(sinkMember) : owner(sourceMember);
    if (single < 0) single = stageSplit_ ? owner(sourceMember) : owner(sinkMember);
    if (single >= 0)
      cellPaths[c] = {single};
    else
      cellPaths[c] = candidates;
  }

  std::vector<Datapath> paths(members.size());
  std::vector<std::vector<int>> pathCells(members.size());
  for (size_t c = 0; c < cells.size(); ++c)
    for (int d : cellPaths[c]) pathCells[d].push_back(static_cast<int>(c));

  for (size_t d = 0; d < members.size(); ++d) {
    Datapath& path = paths[d];
    path.members = members[d];
    path.boundaries = boundaries[d];
    int width = 0;
    for (int w : members[d]) width = std::max<int>(width, words_[w].terminals.size());
    path.width = width;
    std::set<int> pathWords(members[d].begin(), members[d].end());
    pathWords.insert(boundaries[d].begin(), boundaries[d].end());

    // a boundary word shared by lanes is indexed from its first bit here
    std::map<int, int> offset;
    for (int w : boundaries[d]) offset[w] = static_cast<int>(words_[w].terminals.size());
    for (int c : pathCells[d]) {
      for (auto* reach : {&cellSinks_[c], &cellSources_[c]}) {
        for (auto& item : *reach) {
          auto found = offset.find(terminals_[item.first].word);
          if (found != offset.end()) found->second = std::min(found->second, terminals_[item.first].index);
        }
      }
    }
    auto bitIndex = [&](int terminal) {
      auto found = offset.find(terminals_[terminal].word);
      return terminals_[terminal].index - (found == offset.end() ? 0 : found->second);
    };

    // A register that a word of the datapath feeds comes after the logic in
    // front of it, a source register before all logic, so that stages run
    // from the source word outward.
    std::set<int> seen;
    for (int w : members[d]) {
      if (words_[w].kind != WordKind::Register) continue;
      bool fed = std::any_of(faninWords_[w].begin(), faninWords_[w].end(),
                             [&](int u) { return pathWords.count(u) > 0; });
      for (size_t i = 0; i < words_[w].terminals.size(); ++i) {
        const Terminal& terminal = terminals_[words_[w].terminals[i]];
        int stage = 0;
        if (fed) {
          int driver = terminal.sinkNet >= 0 ? logicDriver(root_[terminal.sinkNet]) : -1;
          stage = 1 + (driver >= 0 ? cells[driver].level : 0);
        }
        if (seen.insert(terminal.cell).second) path.slices.push_back({terminal.cell, static_cast<int>(i), stage});
      }
    }
    for (int c : pathCells[d]) {
      if (cellPaths[c].size() > 1) {
        path.shared.push_back(c);
        continue;
      }
      // destination bits of member words, else of boundary words
      int lowest = -1, nearest = 1 << 30;
      std::set<int> memberWords(members[d].begin(), members[d].end());
      for (bool memberSide : {true, false}) {
        for (auto& sink : cellSinks_[c]) {
          int w = terminals_[sink.first].word;
          if (sink.second > coneDepth_ || w < 0 || !pathWords.count(w)) continue;
          if (memberSide != (memberWords.count(w) > 0)) continue;
          int index = bitIndex(sink.first);
          if (lowest < 0 || index < lowest) lowest = index;
          nearest = std::min(nearest, sink.second);
        }
        if (lowest >= 0) break;
      }
      int highest = -1;
      for (auto& source : cellSources_[c]) {
        int w = terminals_[source.first].word;
        if (source.second > coneDepth_ || w < 0 || !pathWords.count(w)) continue;
        highest = std::max(highest, bitIndex(source.first));
      }
      std::set<int> near;
      for (auto& sink : cellSinks_[c]) {
        int w = terminals_[sink.first].word;
        if (sink.second <= nearest + 2 && w >= 0 && pathWords.count(w))
          near.insert(bitIndex(sink.first));
      }
      bool spans = static_cast<int>(near.size()) * 2 > width;
      if (lowest < 0 || lowest >= width || spans || highest > lowest + 2) {
        path.shared.push_back(c);
        continue;
      }
      if (seen.insert(c).second) path.slices.push_back({c, lowest, cells[c].level});
    }
    path.cells = static_cast<int>(path.slices.size() + path.shared.size());
    path.assigned = path.cells ? static_cast<double>(path.slices.size()) / path.cells : 0;
    std::vector<int> perBit(width, 0);
    for (auto& slice : path.slices)
      if (slice.bit < width) ++perBit[slice.bit];
    std::vector<int> sorted = perBit;
    std::sort(sorted.begin(), sorted.end());
    double median = width ? sorted[width / 2] : 0;
    if (width && width % 2 == 0) median = (sorted[width / 2 - 1] + sorted[width / 2]) / 2.0;
    int regular = 0;
    for (int n : perBit)
      if (median > 0 && n >= median / 2 && n <= median * 2) ++regular;
    path.regularity = width ? static_cast<double>(regular) / width : 0;
    std::map<int, int> anchorBits;
    for (int w : members[d])
      if (words_[w].kind == WordKind::Macro) anchorBits[words_[w].macroCell] += words_[w].terminals.size();
    int anchor = -1, most = 0;
    for (int w : members[d]) {
      if (words_[w].kind != WordKind::Macro) continue;
      int bits = anchorBits[words_[w].macroCell];
      if (bits > most) {
        most = bits;
        anchor = words_[w].macroCell;
      }
    }
    path.anchor = anchor;
  }

  // datapaths without cells are plain wiring between words
  std::vector<Datapath> kept;
  for (auto& path : paths)
    if (!path.slices.empty() || !path.shared.empty()) kept.push_back(std::move(path));

  // Flat synthesis maps lanes of one module a little differently, so besides
  // equal signatures a datapath joins a structure with the same member words
  // and most of the same cell functions.
  constexpr double sameFunctions = 0.75;
  constexpr double sameFunctionsFed = 0.6;
  std::map<std::vector<std::string>, int> exact;
  std::vector<int> firstLane;
  std::vector<std::map<std::string, int>> functionCounts(kept.size());
  std::vector<std::vector<std::pair<int, int>>> shapes(kept.size());
  for (size_t d = 0; d < kept.size(); ++d) {
    Datapath& path = kept[d];
    path.id = static_cast<int>(d);
    std::vector<std::vector<std::string>> perBit(path.width);
    for (auto& slice : path.slices) {
      std::string function = functionKey(slice.inst);
      perBit[slice.bit].push_back(function + "@" + std::to_string(slice.stage));
      ++functionCounts[d][function];
    }
    std::vector<std::string> signature{std::to_string(path.width)};
    for (auto& bit : perBit) {
      std::sort(bit.begin(), bit.end());
      std::string joined;
      for (auto& item : bit) joined += item + "|";
      signature.push_back(joined);
    }
    for (int w : path.members)
      shapes[d].push_back({static_cast<int>(words_[w].kind), static_cast<int>(words_[w].terminals.size())});
    std::sort(shapes[d].begin(), shapes[d].end());

    int structure = -1;
    auto found = exact.find(signature);
    if (found != exact.end()) structure = found->second;
    for (size_t s = 0; s < firstLane.size() && structure < 0; ++s) {
      int other = firstLane[s];
      if (kept[other].width != path.width || shapes[other] != shapes[d]) continue;
      int common = 0, all = 0;
      std::map<std::string, int> both = functionCounts[d];
      for (auto& item : functionCounts[other]) both[item.first] += 0;
      for (auto& item : both) {
        int mine = item.second;
        auto theirs = functionCounts[other].find(item.first);
        int their = theirs == functionCounts[other].end() ? 0 : theirs->second;
        common += std::min(mine, their);
        all += std::max(mine, their);
      }
      bool fed = !path.boundaries.empty() && path.boundaries == kept[other].boundaries;
      double needed = fed ? sameFunctionsFed : sameFunctions;
      if (all > 0 && common >= needed * all) structure = static_cast<int>(s);
    }
    if (structure < 0) {
      structure = static_cast<int>(firstLane.size());
      firstLane.push_back(static_cast<int>(d));
    }
    exact.emplace(signature, structure);
    path.structure = structure;
    path.lane = 0;
    for (size_t e = 0; e < d; ++e)
      if (kept[e].structure == structure) ++path.lane;
    std::sort(path.slices.begin(), path.slices.end(), [](auto& a, auto& b) {
      return a.bit != b.bit ? a.bit < b.bit : a.stage != b.stage ? a.stage < b.stage : a.inst < b.inst;
    });
    std::sort(path.shared.begin(), path.shared.end());
  }
  result.datapaths = std::move(kept);
}

Extraction Extractor::run() {
  Extraction result;
  controlKind_.assign(netlist_.nets().size(), -1);
  root_.resize(netlist_.nets().size());
  rootInverted_.resize(netlist_.nets().size());
  for (size_t n = 0; n < root_.size(); ++n) {
    bool inverted = false;
    root_[n] = netlist_.rootNet(static_cast<int>(n), &inverted);
    rootInverted_[n] = inverted;
  }
  findClocksAndResets();
  findEnables();
  findSelects();
  for (size_t n = 0; n < controlKind_.size(); ++n)
    if (controlKind_[n] >= 0)
      result.controls.push_back({static_cast<int>(n), static_cast<ControlKind>(controlKind_[n])});

  buildTerminals();
  buildCones();
  portWords();
  macroWords();
  computeStages();
  registerWords();
  splitPlainWords();
  numberWords();

  for (auto& word : words_)
    for (size_t i = 0; i < word.terminals.size(); ++i)
      if (word.ordered) terminals_[word.terminals[i]].index = static_cast<int>(i);
  for (size_t w = 0; w < words_.size(); ++w) {
    if (words_[w].ordered) continue;
    orderBySupport(static_cast<int>(w));
    if (words_[w].ordered)
      for (size_t i = 0; i < words_[w].terminals.size(); ++i)
        terminals_[words_[w].terminals[i]].index = static_cast<int>(i);
  }
  propagateOrder();
  for (size_t w = 0; w < words_.size(); ++w) {
    if (words_[w].ordered) continue;
    orderByPlacement(static_cast<int>(w));
    for (size_t i = 0; i < words_[w].terminals.size(); ++i)
      terminals_[words_[w].terminals[i]].index = static_cast<int>(i);
  }
  arithWords();

  for (size_t w = 0; w < words_.size(); ++w) {
    Word word;
    word.id = static_cast<int>(w);
    word.kind = words_[w].kind;
    word.orderedBy = words_[w].orderedBy;
    for (int t : words_[w].terminals) {
      const Terminal& terminal = terminals_[t];
      Bit bit;
      if (terminal.kind == TerminalKind::Port) {
        bit.port = terminal.pin;
      } else {
        bit.inst = terminal.cell;
        bit.pin = netlist_.pinName(terminal.cell, terminal.pin);
      }
      word.bits.push_back(bit);
    }
    result.words.push_back(std::move(word));
  }
  buildDatapaths(result);
  return result;
}

}  // namespace

Extraction extract(const Snapshot& snapshot, const Liberty& liberty) {
  return Extractor(snapshot, liberty).run();
}

void writeExtractionRecords(std::ostream& out, const Snapshot& snapshot,
                            const Extraction& extraction) {
  std::vector<std::pair<std::string, const char*>> controls;
  for (auto& control : extraction.controls)
    controls.push_back({snapshot.nets[control.net].name, controlKindName(control.kind)});
  std::sort(controls.begin(), controls.end());
  for (auto& control : controls) out << "control " << control.first << ' ' << control.second << '\n';
  for (auto& word : extraction.words) {
    out << "word " << word.id << ' ' << wordKindName(word.kind) << ' ' << word.bits.size() << ' '
        << orderedByName(word.orderedBy) << '\n';
    for (size_t i = 0; i < word.bits.size(); ++i) {
      const Bit& bit = word.bits[i];
      out << "bit " << word.id << ' ' << i << ' ';
      if (bit.inst < 0)
        out << "- " << snapshot.ports[bit.port].name << '\n';
      else
        out << snapshot.insts[bit.inst].name << ' ' << bit.pin << '\n';
    }
  }
  char figure[32];
  for (auto& path : extraction.datapaths) {
    out << "datapath " << path.id << ' ' << path.structure << ' ' << path.lane << ' ' << path.width
        << ' ' << path.cells << ' ';
    std::snprintf(figure, sizeof figure, "%.3f %.3f", path.assigned, path.regularity);
    out << figure << ' ' << (path.anchor >= 0 ? snapshot.insts[path.anchor].name : "-") << '\n';
    for (int w : path.members) out << "member " << path.id << ' ' << w << '\n';
    for (int w : path.boundaries) out << "boundary " << path.id << ' ' << w << '\n';
    for (auto& slice : path.slices)
      out << "slice " << path.id << ' ' << slice.bit << ' ' << snapshot.insts[slice.inst].name << ' '
          << slice.stage << '\n';
    for (int inst : path.shared) out << "shared " << path.id << ' ' << snapshot.insts[inst].name << '\n';
  }
}

}  // namespace sdp
