#include "plan.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdint>
#include <map>
#include <set>

#include "error.h"

namespace sdp {

namespace {

// bits of the datapath reached from each shared cell within the cone depth,
// grown one net at a time as bit sets over the datapath's cells
std::vector<int> sharedSpans(const Snapshot& snapshot, const Datapath& path, int depth,
                             const std::vector<std::vector<int>>& instNets,
                             const std::vector<bool>& quiet) {
  std::vector<int> local(snapshot.insts.size(), -1);
  std::vector<int> cells;
  auto member = [&](int inst) {
    if (local[inst] < 0) {
      local[inst] = static_cast<int>(cells.size());
      cells.push_back(inst);
    }
    return local[inst];
  };
  for (int inst : path.shared) member(inst);
  int width = 1;
  for (const SliceCell& cell : path.slices) {
    member(cell.inst);
    width = std::max(width, cell.bit + 1);
  }
  size_t words = (static_cast<size_t>(width) + 63) / 64;
  std::vector<uint64_t> own(cells.size() * words, 0);
  for (const SliceCell& cell : path.slices)
    if (cell.bit >= 0) own[local[cell.inst] * words + cell.bit / 64] |= 1ull << (cell.bit % 64);

  // nets between the datapath's cells
  std::vector<std::vector<int>> netCells;
  std::vector<std::vector<int>> cellNets(cells.size());
  std::vector<int> netOf(snapshot.nets.size(), -1);
  for (size_t c = 0; c < cells.size(); ++c) {
    for (int net : instNets[cells[c]]) {
      if (quiet[net]) continue;
      if (netOf[net] < 0) {
        netOf[net] = static_cast<int>(netCells.size());
        netCells.emplace_back();
        for (const Term& term : snapshot.nets[net].terms)
          if (term.inst >= 0 && local[term.inst] >= 0) netCells.back().push_back(local[term.inst]);
      }
      cellNets[c].push_back(netOf[net]);
    }
  }

  std::vector<uint64_t> reach = own, next(reach.size()), netReach(netCells.size() * words);
  for (int level = 0; level < depth; ++level) {
    std::fill(netReach.begin(), netReach.end(), 0);
    for (size_t n = 0; n < netCells.size(); ++n)
      for (int c : netCells[n])
        for (size_t w = 0; w < words; ++w) netReach[n * words + w] |= reach[c * words + w];
    next = own;
    for (size_t c = 0; c < cells.size(); ++c)
      for (int n : cellNets[c])
        for (size_t w = 0; w < words; ++w) next[c * words + w] |= netReach[n * words + w];
    reach.swap(next);
  }

  std::vector<int> spans;
  for (int inst : path.shared) {
    int count = 0;
    for (size_t w = 0; w < words; ++w)
      count += __builtin_popcountll(reach[local[inst] * words + w]);
    spans.push_back(count);
  }
  return spans;
}

}  // namespace

static void writePrologueRecords(std::ostream& out, const SiteModel& sites,
                                 const Extraction& extraction, const Selection& selection,
                                 const std::vector<int>& candidates,
                                 const std::vector<LeftCell>& untried);
static void writeStructureRecords(std::ostream& out, const Snapshot& s,
                                  const Extraction& extraction,
                                  const StructurePlan& structure);

Planner::Planner(const SiteModel& sites, const Extraction& extraction, const Settings& settings,
                 const std::vector<int>& holdSites)
    : sites_(sites), extraction_(extraction), settings_(settings) {
  const Snapshot& s = sites.snapshot();
  selection_ = selectCandidates(s, extraction, settings);
  placer_ = std::make_unique<Placer>(sites, extraction, selection_, settings, holdSites);
  for (const auto& group : selection_.groups)
    for (int d : group) candidates_.push_back(d);

  std::vector<std::vector<int>> instNets(s.insts.size());
  std::vector<bool> quiet = quietNets(s, extraction);
  for (size_t n = 0; n < s.nets.size(); ++n)
    for (const Term& term : s.nets[n].terms)
      if (term.inst >= 0) instNets[term.inst].push_back(static_cast<int>(n));
  size_t count = extraction.datapaths.size();
  spans_.resize(count);
  for (size_t d = 0; d < count; ++d)
    spans_[d] = sharedSpans(s, extraction.datapaths[d], settings.coneDepth, instNets, quiet);

  // datapaths that are never tried
  for (size_t d = 0; d < count; ++d) {
    const Datapath& path = extraction.datapaths[d];
    const DatapathTiming& timing = selection_.timing[d];
    LeftReason reason = selection_.reason[d];
    std::string figure;
    switch (reason) {
      case LeftReason::NotCritical:
        figure = formatNumber(timing.wns, 3);
        break;
      case LeftReason::Irregular:
        figure = formatNumber(path.regularity, 3);
        break;
      case LeftReason::Narrow:
        figure = std::to_string(path.width);
        break;
      default:
        continue;
    }
    std::set<int> written;
    for (const SliceCell& cell : path.slices)
      if (written.insert(cell.inst).second)
        untried_.push_back({cell.inst, static_cast<int>(d), reason, figure});
    for (size_t i = 0; i < path.shared.size(); ++i)
      if (written.insert(path.shared[i]).second)
        untried_.push_back({path.shared[i], static_cast<int>(d), LeftReason::SharedCell,
                            std::to_string(spans_[d][i])});
  }
}

Planner::~Planner() = default;

bool Planner::done() const {
  return group_ >= selection_.groups.size() || trials_ >= settings_.maxTrials;
}

StructurePlan Planner::next() {
  if (pending_) throw Error(7, "trial " + std::to_string(trials_) + " is neither kept nor undone");
  StructurePlan structure;
  if (done()) return structure;
  const std::vector<int>& group = selection_.groups[group_++];

  placer_->beginTrial();
  std::vector<LaneResult> results = placer_->placeGroup(group);
  for (LaneResult& result : results) {
    if (result.derived)
      structure.wires.push_back({result.datapath, result.wireDerived, result.wireGlobal});
    if (!result.placed) continue;
    structure.trial.cost += result.array.cost;
    structure.trial.arrays.push_back(static_cast<int>(structure.arrays.size()));
    structure.arrays.push_back(result.array);
  }
  if (!structure.arrays.empty()) {
    std::vector<const ArrayPlan*> arrays;
    for (const ArrayPlan& array : structure.arrays) arrays.push_back(&array);
    structure.trial.displaced = placer_->displace(arrays);
    structure.trial.id = ++trials_;
    structure.hasTrial = true;
    pending_ = true;
  } else {
    placer_->keepTrial();
  }
  for (const LaneResult& result : results) leaveLane(result, structure);
  return structure;
}

void Planner::keep() {
  if (!pending_) throw Error(7, "keep with no trial pending");
  placer_->keepTrial();
  pending_ = false;
}

void Planner::undo() {
  if (!pending_) throw Error(7, "undo with no trial pending");
  placer_->undoTrial();
  pending_ = false;
}

// slice cells of a lane without an array, cells that no array can take, and
// shared cells that joined no array
void Planner::leaveLane(const LaneResult& result, StructurePlan& structure) const {
  int d = result.datapath;
  const Datapath& path = extraction_.datapaths[d];
  std::set<int> written;
  if (!result.placed) {
    LeftReason reason = result.wireLonger ? LeftReason::WireLonger : LeftReason::NoFit;
    // rounded up, so that a refused ratio never reads as the limit itself
    char ratio[32];
    std::snprintf(ratio, sizeof ratio, "%.3f",
                  std::ceil(result.wireDerived / result.wireGlobal * 1000.0 - 1e-9) / 1000.0);
    std::string figure = result.wireLonger ? std::string(ratio) : std::to_string(result.widestBand);
    if (result.wireLonger && result.wireGlobal <= 0) figure = "inf";
    for (const SliceCell& cell : path.slices) {
      if (placer_->inArray(cell.inst) || !written.insert(cell.inst).second) continue;
      structure.left.push_back({cell.inst, d, reason, figure});
    }
  }
  for (int inst : result.unplaceable) {
    if (!written.insert(inst).second) continue;
    structure.left.push_back({inst, d, LeftReason::NoFit, std::to_string(result.widestBand)});
  }
  for (size_t i = 0; i < path.shared.size(); ++i) {
    int inst = path.shared[i];
    if (placer_->inArray(inst) || !written.insert(inst).second) continue;
    structure.left.push_back({inst, d, LeftReason::SharedCell, std::to_string(spans_[d][i])});
  }
}

void Planner::writePrologue(std::ostream& out) const {
  writePrologueRecords(out, sites_, extraction_, selection_, candidates_, untried_);
}

void Planner::writeStructure(std::ostream& out, const StructurePlan& structure) const {
  writeStructureRecords(out, sites_.snapshot(), extraction_, structure);
}

Plan makePlan(const SiteModel& sites, const Extraction& extraction, const Settings& settings,
              const std::vector<int>& holdSites) {
  Planner planner(sites, extraction, settings, holdSites);
  Plan plan;
  plan.selection = planner.selection();
  plan.candidates = planner.candidates();
  plan.untried = planner.untried();
  plan.left = plan.untried;
  while (!planner.done()) {
    StructurePlan structure = planner.next();
    if (structure.hasTrial) planner.keep();
    if (structure.hasTrial) {
      Trial trial = structure.trial;
      trial.arrays.clear();
      for (int a : structure.trial.arrays) {
        trial.arrays.push_back(static_cast<int>(plan.arrays.size()));
        plan.arrays.push_back(structure.arrays[a]);
      }
      plan.trials.push_back(std::move(trial));
    }
    plan.left.insert(plan.left.end(), structure.left.begin(), structure.left.end());
    plan.wires.insert(plan.wires.end(), structure.wires.begin(), structure.wires.end());
    plan.structures.push_back(std::move(structure));
  }
  return plan;
}

static void writePrologueRecords(std::ostream& out, const SiteModel& sites,
                                 const Extraction& extraction, const Selection& selection,
                                 const std::vector<int>& candidates,
                                 const std::vector<LeftCell>& untried) {
  const Snapshot& s = sites.snapshot();
  out << "sdp-plan 1\n";
  out << "digest " << s.digest << '\n';
  writeExtractionRecords(out, s, extraction);
  sites.writeRecords(out);
  for (int d : candidates) {
    const DatapathTiming& timing = selection.timing[d];
    out << "candidate " << extraction.datapaths[d].id << ' ' << formatNumber(timing.wns, 3)
        << ' ' << formatNumber(timing.share, 6) << ' '
        << (timing.scene >= 0 ? s.scenes[timing.scene].name : std::string("-")) << '\n';
  }
  for (const LeftCell& left : untried)
    out << "left " << s.insts[left.inst].name << ' ' << extraction.datapaths[left.datapath].id
        << ' ' << leftReasonName(left.reason) << ' ' << left.figure << '\n';
}

static void writeStructureRecords(std::ostream& out, const Snapshot& s,
                                  const Extraction& extraction,
                                  const StructurePlan& structure) {
  auto datapathId = [&](int d) { return extraction.datapaths[d].id; };
  if (structure.hasTrial) {
    const Trial& trial = structure.trial;
    out << "trial " << trial.id << ' ' << formatNumber(trial.cost, 3);
    for (int a : trial.arrays) out << " a" << structure.arrays[a].number;
    out << '\n';
  }
  for (const ArrayPlan& array : structure.arrays) {
    const char* mirror =
        array.mirrorX ? (array.mirrorY ? "xy" : "x") : (array.mirrorY ? "y" : "none");
    out << "array a" << array.number << ' ' << datapathId(array.datapath) << ' ' << array.band
        << ' ' << array.box.x0 << ' ' << array.box.y0 << ' ' << array.box.x1 << ' '
        << array.box.y1 << ' ' << (array.packed ? "packed" : array.rowsAxis ? "rows" : "sites") << ' ' << array.pitchNum
        << '/' << array.pitchDen << ' ' << mirror << '\n';
  }
  for (const ArrayPlan& array : structure.arrays)
    for (size_t i = 0; i < array.parts.size(); ++i) {
      const ArrayPart& part = array.parts[i];
      out << "part a" << array.number << ' ' << i << ' ' << part.band << ' ' << part.box.x0
          << ' ' << part.box.y0 << ' ' << part.box.x1 << ' ' << part.box.y1 << ' '
          << part.bitLo << ' ' << part.bitHi << '\n';
    }
  for (const ArrayPlan& array : structure.arrays)
    for (const PlacedCell& cell : array.cells)
      out << "cell a" << array.number << ' ' << s.insts[cell.inst].name << ' ' << cell.x << ' '
          << cell.y << ' ' << orientName(cell.orient) << '\n';
  for (const PlacedCell& cell : structure.trial.displaced)
    out << "displace " << structure.trial.id << ' ' << s.insts[cell.inst].name << ' ' << cell.x
        << ' ' << cell.y << ' ' << orientName(cell.orient) << '\n';
  for (const WireFigure& wire : structure.wires)
    out << "wire " << datapathId(wire.datapath) << ' ' << formatNumber(wire.derived, 3) << ' '
        << formatNumber(wire.global, 3) << '\n';
  for (const LeftCell& left : structure.left)
    out << "left " << s.insts[left.inst].name << ' ' << datapathId(left.datapath) << ' '
        << leftReasonName(left.reason) << ' ' << left.figure << '\n';
}

void writePlan(std::ostream& out, const SiteModel& sites, const Extraction& extraction,
               const Plan& plan) {
  writePrologueRecords(out, sites, extraction, plan.selection, plan.candidates, plan.untried);
  for (const StructurePlan& structure : plan.structures)
    writeStructureRecords(out, sites.snapshot(), extraction, structure);
  out << "end\n";
}

}  // namespace sdp
