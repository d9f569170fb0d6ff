#include "hold.h"

#include <algorithm>
#include <cmath>
#include <map>

namespace sdp {

namespace {

std::string cornerOf(const Snapshot& snapshot, const std::string& role) {
  for (const LibertyRef& ref : snapshot.liberty)
    if (ref.role == role) return ref.corner;
  return "";
}

}  // namespace

HoldCell findHoldCell(const SiteModel& sites, const Liberty& liberty) {
  const Snapshot& s = sites.snapshot();
  HoldCell cell;
  std::map<std::string, LibBuffer> fast = liberty.buffers(cornerOf(s, "fast"));
  std::map<std::string, LibBuffer> slow = liberty.buffers(cornerOf(s, "slow"));
  const LibBuffer* best = nullptr;
  for (const auto& [name, buffer] : fast) {
    if (buffer.area <= 0 || !slow.count(name)) continue;
    if (best) {
      double metric = buffer.delay / buffer.area, bestMetric = best->delay / best->area;
      if (metric < bestMetric) continue;
      if (metric == bestMetric && buffer.area >= best->area) continue;
    }
    best = &buffer;
  }
  if (!best) return cell;

  cell.found = true;
  cell.name = best->name;
  cell.fastDelay = best->delay;
  cell.slowDelay = slow.at(best->name).delay;

  // Liberty area is in square microns
  double rowHeight = static_cast<double>(sites.rowHeight()) / static_cast<double>(s.units);
  double siteWidth = static_cast<double>(sites.siteWidth()) / static_cast<double>(s.units);
  cell.sites = std::max(1, static_cast<int>(std::ceil(best->area / rowHeight / siteWidth - 1e-6)));
  return cell;
}

std::vector<int> holdReserve(const SiteModel& sites, const Liberty& liberty,
                             const Settings& settings) {
  const Snapshot& s = sites.snapshot();
  std::vector<int> reserve(s.insts.size(), 0);
  if (!settings.holdReserve || settings.paddingFraction <= 0) return reserve;
  HoldCell cell = findHoldCell(sites, liberty);
  if (!cell.found || cell.fastDelay <= 0 || cell.slowDelay <= 0) return reserve;

  // hold cells each short macro input needs, the larger corner's count
  std::map<std::pair<int, std::string>, int> need;
  for (const EndpointSlack& end : s.endpoints) {
    if (end.inst < 0 || end.scene < 0 || !std::isfinite(end.hold) || end.hold >= 0) continue;
    const Master& master = s.masters[s.insts[end.inst].master];
    const MasterPin* pin = master.pin(end.pin);
    if (!macroLike(master) || !pin || pin->direction != Direction::Input) continue;
    const std::string& role = s.scenes[end.scene].role;
    double delay = role == "fast" ? cell.fastDelay : role == "slow" ? cell.slowDelay : 0;
    if (delay <= 0) continue;
    int cells = static_cast<int>(std::ceil(-end.hold / delay - 1e-9));
    int& held = need[{end.inst, end.pin}];
    held = std::max(held, cells);
  }
  if (need.empty()) return reserve;

  // the drivers of those inputs take the largest need on their nets
  for (const Net& net : s.nets) {
    int most = 0;
    for (const Term& term : net.terms) {
      if (term.inst < 0) continue;
      auto found = need.find({term.inst, term.pin});
      if (found != need.end()) most = std::max(most, found->second);
    }
    if (most == 0) continue;
    for (const Term& term : net.terms) {
      if (term.inst < 0) continue;
      const Master& master = s.masters[s.insts[term.inst].master];
      const MasterPin* pin = master.pin(term.pin);
      if (macroLike(master) || !pin || pin->direction != Direction::Output) continue;
      reserve[term.inst] = std::max(reserve[term.inst], most * cell.sites);
    }
  }
  return reserve;
}

}  // namespace sdp
