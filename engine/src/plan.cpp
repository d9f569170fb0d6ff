#include "plan.h"

#include <algorithm>
#include <cstdint>
#include <map>
#include <set>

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

Plan makePlan(const SiteModel& sites, const Extraction& extraction, const Settings& settings) {
  const Snapshot& s = sites.snapshot();
  Plan plan;
  plan.selection = selectCandidates(s, extraction, settings);
  const Selection& selection = plan.selection;
  Placer placer(sites, extraction, selection, settings);

  // arrays of every trial first, so that displaced cells avoid them all
  size_t count = extraction.datapaths.size();
  std::vector<int> noFit(count, -1);
  std::vector<std::pair<int, int>> unplaceable;  // inst, datapath
  std::vector<int> widest(count, 0);
  for (const auto& group : selection.groups) {
    for (int d : group) plan.candidates.push_back(d);
    if (static_cast<int>(plan.trials.size()) >= settings.maxTrials) continue;
    Trial trial;
    for (LaneResult& result : placer.placeGroup(group)) {
      widest[result.datapath] = result.widestBand;
      for (int inst : result.unplaceable) unplaceable.emplace_back(inst, result.datapath);
      if (!result.placed) {
        noFit[result.datapath] = result.widestBand;
        continue;
      }
      trial.cost += result.array.cost;
      trial.arrays.push_back(static_cast<int>(plan.arrays.size()));
      plan.arrays.push_back(std::move(result.array));
    }
    if (trial.arrays.empty()) continue;
    trial.id = static_cast<int>(plan.trials.size()) + 1;
    plan.trials.push_back(std::move(trial));
  }
  for (Trial& trial : plan.trials) {
    std::vector<const ArrayPlan*> arrays;
    for (int a : trial.arrays) arrays.push_back(&plan.arrays[a]);
    trial.displaced = placer.displace(arrays);
  }

  // cells left to the placer, with the reason and its figure
  std::vector<std::vector<int>> instNets(s.insts.size());
  std::vector<bool> quiet = quietNets(s, extraction);
  for (size_t n = 0; n < s.nets.size(); ++n)
    for (const Term& term : s.nets[n].terms)
      if (term.inst >= 0) instNets[term.inst].push_back(static_cast<int>(n));
  for (size_t d = 0; d < count; ++d) {
    const Datapath& path = extraction.datapaths[d];
    const DatapathTiming& timing = selection.timing[d];
    LeftReason reason = selection.reason[d];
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
        break;
    }
    if (noFit[d] >= 0) {
      reason = LeftReason::NoFit;
      figure = std::to_string(noFit[d]);
    }
    std::set<int> written;
    if (reason != LeftReason::None) {
      for (const SliceCell& cell : path.slices) {
        if (placer.inArray(cell.inst) || !written.insert(cell.inst).second) continue;
        plan.left.push_back({cell.inst, static_cast<int>(d), reason, figure});
      }
    }
    for (const auto& [inst, owner] : unplaceable) {
      if (owner != static_cast<int>(d) || !written.insert(inst).second) continue;
      plan.left.push_back({inst, owner, LeftReason::NoFit, std::to_string(widest[d])});
    }
    std::vector<int> spans = sharedSpans(s, path, settings.coneDepth, instNets, quiet);
    for (size_t i = 0; i < path.shared.size(); ++i) {
      int inst = path.shared[i];
      if (placer.inArray(inst) || !written.insert(inst).second) continue;
      plan.left.push_back({inst, static_cast<int>(d), LeftReason::SharedCell,
                           std::to_string(spans[i])});
    }
  }
  return plan;
}

void writePlan(std::ostream& out, const SiteModel& sites, const Extraction& extraction,
               const Plan& plan) {
  const Snapshot& s = sites.snapshot();
  const Selection& selection = plan.selection;
  auto datapathId = [&](int d) { return extraction.datapaths[d].id; };

  out << "sdp-plan 1\n";
  out << "digest " << s.digest << '\n';
  writeExtractionRecords(out, s, extraction);
  sites.writeRecords(out);
  for (int d : plan.candidates) {
    const DatapathTiming& timing = selection.timing[d];
    out << "candidate " << datapathId(d) << ' ' << formatNumber(timing.wns, 3) << ' '
        << formatNumber(timing.share, 6) << ' '
        << (timing.scene >= 0 ? s.scenes[timing.scene].name : std::string("-")) << '\n';
  }
  for (const ArrayPlan& array : plan.arrays) {
    const char* mirror = array.mirrorX ? (array.mirrorY ? "xy" : "x") : (array.mirrorY ? "y" : "none");
    out << "array a" << array.number << ' ' << datapathId(array.datapath) << ' ' << array.band
        << ' ' << array.box.x0 << ' ' << array.box.y0 << ' ' << array.box.x1 << ' '
        << array.box.y1 << ' ' << (array.rowsAxis ? "rows" : "sites") << ' ' << array.pitchNum
        << '/' << array.pitchDen << ' ' << mirror << '\n';
  }
  for (const ArrayPlan& array : plan.arrays)
    for (const PlacedCell& cell : array.cells)
      out << "cell a" << array.number << ' ' << s.insts[cell.inst].name << ' ' << cell.x << ' '
          << cell.y << ' ' << orientName(cell.orient) << '\n';
  for (const Trial& trial : plan.trials) {
    out << "trial " << trial.id << ' ' << formatNumber(trial.cost, 3);
    for (int a : trial.arrays) out << " a" << plan.arrays[a].number;
    out << '\n';
  }
  for (const Trial& trial : plan.trials)
    for (const PlacedCell& cell : trial.displaced)
      out << "displace " << trial.id << ' ' << s.insts[cell.inst].name << ' ' << cell.x << ' '
          << cell.y << ' ' << orientName(cell.orient) << '\n';
  for (const LeftCell& left : plan.left)
    out << "left " << s.insts[left.inst].name << ' ' << datapathId(left.datapath) << ' '
        << leftReasonName(left.reason) << ' ' << left.figure << '\n';
  out << "end\n";
}

}  // namespace sdp
