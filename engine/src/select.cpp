#include "select.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <limits>
#include <map>

#include "error.h"
#include "site.h"

namespace sdp {

static double setting(const Snapshot& snapshot, const char* key, double fallback,
                      double low, double high, bool whole) {
  double value = snapshot.param(key, fallback);
  if (!(value >= low && value <= high) || (whole && value != std::floor(value)))
    throw Error(11, std::string("param ") + key + " is out of range: " +
                        formatNumber(value, 6));
  return value;
}

Settings readSettings(const Snapshot& snapshot) {
  const double big = 1e9;
  Settings s;
  s.candidateFraction = setting(snapshot, "candidate_fraction", s.candidateFraction, 0, big, false);
  s.paddingFraction = setting(snapshot, "padding_fraction", s.paddingFraction, 0, big, false);
  s.maxTrials = static_cast<int>(setting(snapshot, "max_trials", s.maxTrials, 0, big, true));
  s.minWidth = static_cast<int>(setting(snapshot, "min_width", s.minWidth, 1, big, true));
  s.minRegularity = setting(snapshot, "min_regularity", s.minRegularity, 0, 1, false);
  s.coneDepth = static_cast<int>(setting(snapshot, "cone_depth", s.coneDepth, 1, big, true));
  s.searchRows = static_cast<int>(setting(snapshot, "search_rows", s.searchRows, 0, big, true));
  s.searchSites =
      static_cast<int>(setting(snapshot, "search_sites", s.searchSites, 0, big, true));
  s.wireGuard = setting(snapshot, "wire_guard", 0, 0, 1, true) != 0;
  s.wireShare = setting(snapshot, "wire_share", s.wireShare, 0, big, false);
  s.trackMargin =
      static_cast<int>(setting(snapshot, "track_margin", s.trackMargin, 0, big, true));
  s.packedShape = setting(snapshot, "packed_shape", 0, 0, 1, true) != 0;
  s.sliceTiers = setting(snapshot, "slice_tiers", 1, 0, 1, true) != 0;
  s.holdReserve = setting(snapshot, "hold_reserve", 1, 0, 1, true) != 0;
  auto method = snapshot.params.find("array_method");
  if (method != snapshot.params.end()) {
    if (method->second != "derived" && method->second != "grid")
      throw Error(11, "param array_method must be derived or grid: " + method->second);
    s.gridArrays = method->second == "grid";
  }
  return s;
}

const char* leftReasonName(LeftReason reason) {
  switch (reason) {
    case LeftReason::NotCritical:
      return "not_critical";
    case LeftReason::Irregular:
      return "irregular";
    case LeftReason::Narrow:
      return "narrow";
    case LeftReason::NoFit:
      return "no_fit";
    case LeftReason::SharedCell:
      return "shared_cell";
    case LeftReason::WireLonger:
      return "wire_longer";
    default:
      return "-";
  }
}

std::string formatNumber(double value, int decimals) {
  if (std::isinf(value)) return value > 0 ? "inf" : "-inf";
  char text[64];
  std::snprintf(text, sizeof text, "%.*f", decimals, value);
  std::string result(text);
  if (result.find('.') != std::string::npos) {
    while (result.back() == '0') result.pop_back();
    if (result.back() == '.') result.pop_back();
  }
  if (result == "-0") result = "0";
  return result;
}

static bool macroInst(const Snapshot& snapshot, int inst) {
  return macroLike(snapshot.masters[snapshot.insts[inst].master]);
}

Selection selectCandidates(const Snapshot& snapshot, const Extraction& extraction,
                           const Settings& settings) {
  const double inf = std::numeric_limits<double>::infinity();
  const size_t count = extraction.datapaths.size();
  const size_t scenes = snapshot.scenes.size();
  Selection selection;
  selection.timing.resize(count);
  selection.reason.assign(count, LeftReason::None);

  // endpoints and cells of each datapath
  std::vector<std::vector<int>> instOwners(snapshot.insts.size());
  std::vector<std::vector<int>> portOwners(snapshot.ports.size());
  std::map<std::pair<int, std::string>, std::vector<int>> macroPinOwners;
  std::map<int, const Word*> wordById;
  for (const Word& word : extraction.words) wordById[word.id] = &word;
  for (size_t d = 0; d < count; ++d) {
    const Datapath& path = extraction.datapaths[d];
    std::vector<int>& cells = selection.timing[d].cells;
    for (const SliceCell& cell : path.slices) cells.push_back(cell.inst);
    for (int inst : path.shared) cells.push_back(inst);
    for (int wordId : path.members) {
      auto found = wordById.find(wordId);
      if (found == wordById.end()) continue;
      for (const Bit& bit : found->second->bits) {
        if (bit.inst >= 0 && macroInst(snapshot, bit.inst)) {
          macroPinOwners[{bit.inst, bit.pin}].push_back(static_cast<int>(d));
        } else if (bit.inst >= 0) {
          cells.push_back(bit.inst);
        } else if (bit.port >= 0) {
          portOwners[bit.port].push_back(static_cast<int>(d));
        }
      }
    }
    std::sort(cells.begin(), cells.end());
    cells.erase(std::unique(cells.begin(), cells.end()), cells.end());
    for (int inst : cells) instOwners[inst].push_back(static_cast<int>(d));
  }

  // worst slack per scene, its clock, and slow-corner TNS
  std::vector<std::vector<double>> worst(count, std::vector<double>(scenes, inf));
  std::vector<std::vector<std::string>> worstClock(count, std::vector<std::string>(scenes));
  double designTns = 0;
  for (const EndpointSlack& endpoint : snapshot.endpoints) {
    bool slow = snapshot.scenes[endpoint.scene].role == "slow";
    double negative = std::min(0.0, endpoint.setup);
    if (slow) designTns += negative;
    const std::vector<int>* owners = nullptr;
    if (endpoint.port >= 0) {
      owners = &portOwners[endpoint.port];
    } else if (macroInst(snapshot, endpoint.inst)) {
      auto found = macroPinOwners.find({endpoint.inst, endpoint.pin});
      if (found != macroPinOwners.end()) owners = &found->second;
    } else {
      owners = &instOwners[endpoint.inst];
    }
    if (!owners) continue;
    for (int d : *owners) {
      if (slow) selection.timing[d].tns += negative;
      if (endpoint.setup < worst[d][endpoint.scene]) {
        worst[d][endpoint.scene] = endpoint.setup;
        worstClock[d][endpoint.scene] = endpoint.clock;
      }
    }
  }
  for (size_t d = 0; d < count; ++d)
    for (int inst : selection.timing[d].cells)
      for (size_t s = 0; s < scenes; ++s)
        worst[d][s] = std::min(worst[d][s], snapshot.instSlack[s][inst]);

  auto periodOf = [&](size_t scene, const std::string& clock) {
    const std::string& mode = snapshot.scenes[scene].mode;
    double shortest = 0;
    for (const Clock& c : snapshot.clocks) {
      if (c.mode != mode) continue;
      if (c.name == clock) return c.period;
      if (shortest == 0 || c.period < shortest) shortest = c.period;
    }
    return shortest;
  };

  for (size_t d = 0; d < count; ++d) {
    DatapathTiming& timing = selection.timing[d];
    timing.wns = inf;
    for (size_t s = 0; s < scenes; ++s) {
      double period = periodOf(s, worstClock[d][s]);
      double slack = worst[d][s];
      bool critical = period > 0 ? slack < settings.candidateFraction * period : slack < 0;
      timing.critical = timing.critical || critical;
      if (slack < timing.wns || timing.scene < 0) {
        timing.wns = slack;
        timing.scene = static_cast<int>(s);
        timing.period = period;
      }
    }
    timing.share = designTns < 0 ? timing.tns / designTns : 0;
  }

  // reasons, then one group per structure with a critical lane
  std::map<int, std::vector<int>> structures;
  for (size_t d = 0; d < count; ++d) {
    const Datapath& path = extraction.datapaths[d];
    if (path.width < settings.minWidth) {
      selection.reason[d] = LeftReason::Narrow;
    } else if (path.regularity < settings.minRegularity) {
      selection.reason[d] = LeftReason::Irregular;
    } else {
      structures[path.structure].push_back(static_cast<int>(d));
    }
  }
  struct Group {
    std::vector<int> lanes;
    double share = 0, wns = 0;
    int firstId = 0;
  };
  std::vector<Group> groups;
  for (auto& [structure, lanes] : structures) {
    bool critical = false;
    for (int d : lanes) critical = critical || selection.timing[d].critical;
    if (!critical) {
      for (int d : lanes) selection.reason[d] = LeftReason::NotCritical;
      continue;
    }
    Group group;
    group.wns = inf;
    group.firstId = std::numeric_limits<int>::max();
    // the lane with the largest TNS share takes the best spot
    std::sort(lanes.begin(), lanes.end(), [&](int a, int b) {
      const DatapathTiming& ta = selection.timing[a];
      const DatapathTiming& tb = selection.timing[b];
      if (ta.share != tb.share) return ta.share > tb.share;
      if (ta.wns != tb.wns) return ta.wns < tb.wns;
      const Datapath& x = extraction.datapaths[a];
      const Datapath& y = extraction.datapaths[b];
      return x.lane != y.lane ? x.lane < y.lane : x.id < y.id;
    });
    for (int d : lanes) {
      group.share += selection.timing[d].share;
      group.wns = std::min(group.wns, selection.timing[d].wns);
      group.firstId = std::min(group.firstId, extraction.datapaths[d].id);
    }
    group.lanes = lanes;
    groups.push_back(group);
  }
  std::sort(groups.begin(), groups.end(), [](const Group& a, const Group& b) {
    if (a.share != b.share) return a.share > b.share;
    if (a.wns != b.wns) return a.wns < b.wns;
    return a.firstId < b.firstId;
  });
  for (const Group& group : groups) selection.groups.push_back(group.lanes);
  return selection;
}

}  // namespace sdp
