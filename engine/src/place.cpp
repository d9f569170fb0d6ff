#include "place.h"

#include <algorithm>
#include <climits>
#include <cmath>
#include <limits>
#include <map>
#include <numeric>
#include <set>
#include <tuple>

#include "error.h"

namespace sdp {

namespace {

constexpr int noFence = INT_MIN;

int floorDiv(int a, int b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }

// nondecreasing fit with the least largest error
std::vector<double> isotonic(const std::vector<double>& values) {
  size_t n = values.size();
  std::vector<double> high(n), low(n), fit(n);
  for (size_t i = 0; i < n; ++i) high[i] = i ? std::max(high[i - 1], values[i]) : values[i];
  for (size_t i = n; i-- > 0;) low[i] = i + 1 < n ? std::min(low[i + 1], values[i]) : values[i];
  for (size_t i = 0; i < n; ++i) fit[i] = (high[i] + low[i]) / 2;
  return fit;
}

// whole slots in target order, at least span apart, with the least largest
// distance from their targets; the rounding point follows the targets' phase
std::vector<int> alignSlots(const std::vector<double>& targets, int span) {
  size_t n = targets.size();
  std::vector<double> offset(n);
  for (size_t i = 0; i < n; ++i) offset[i] = targets[i] - static_cast<double>(i) * span;
  std::vector<double> fit = isotonic(offset);
  std::vector<int> best(n), slots(n);
  double bestError = std::numeric_limits<double>::infinity();
  for (int step = 0; step < 20; ++step) {
    double threshold = 0.5 + (step % 2 ? 1 : -1) * ((step + 1) / 2) / 20.0;
    double error = 0;
    for (size_t i = 0; i < n; ++i) {
      slots[i] = static_cast<int>(std::floor(fit[i] + threshold));
      error = std::max(error, std::fabs(slots[i] - offset[i]));
    }
    if (error < bestError - 1e-9) bestError = error, best = slots;
  }
  for (size_t i = 0; i < n; ++i) best[i] += static_cast<int>(i) * span;
  return best;
}

// known values kept, gaps filled along a straight line, ends continued at
// the given step per index
void fillGaps(std::vector<double>& values, double step) {
  int n = static_cast<int>(values.size());
  int previous = -1;
  for (int i = 0; i < n; ++i) {
    if (std::isnan(values[i])) continue;
    if (previous >= 0) {
      for (int j = previous + 1; j < i; ++j)
        values[j] = values[previous] +
                    (values[i] - values[previous]) * (j - previous) / (i - previous);
    } else {
      for (int j = 0; j < i; ++j) values[j] = values[i] - step * (i - j);
    }
    previous = i;
  }
  if (previous < 0) return;
  for (int j = previous + 1; j < n; ++j) values[j] = values[previous] + step * (j - previous);
}

// whole-unit ratio P/Q nearest to ratio, with P or Q equal to one
void nearestRatio(double ratio, bool allowFractions, int& num, int& den) {
  num = 1, den = 1;
  double best = std::fabs(ratio - 1);
  for (int n = 2; n <= std::max(2.0, std::ceil(ratio) + 1); ++n) {
    if (std::fabs(ratio - n) < best) best = std::fabs(ratio - n), num = n, den = 1;
  }
  if (!allowFractions || ratio <= 0) return;
  for (int n = 2; n <= std::max(2.0, std::ceil(1 / ratio) + 1); ++n) {
    if (std::fabs(ratio - 1.0 / n) < best) best = std::fabs(ratio - 1.0 / n), num = 1, den = n;
  }
}

// each cell of a slice starts and ends further out than the one before it,
// whichever row it takes, so that stages leave the source in order
int stageOffset(int& fill, int width, int& start, int& end) {
  int offset = fill;
  if (start >= 0) offset = std::max({offset, start + 1, end - width + 1});
  fill = offset + width;
  start = offset;
  end = offset + width;
  return offset;
}

std::vector<int> gridValues(int low, int high, int step) {
  std::vector<int> values{low, high};
  for (int v = floorDiv(low, step) * step; v <= high; v += step)
    if (v >= low) values.push_back(v);
  if (low <= 0 && high >= 0) values.push_back(0);
  std::sort(values.begin(), values.end());
  values.erase(std::unique(values.begin(), values.end()), values.end());
  return values;
}

}  // namespace

std::vector<bool> quietNets(const Snapshot& snapshot, const Extraction& extraction) {
  const size_t fanout = 64;
  std::vector<bool> quiet(snapshot.nets.size(), false);
  for (const ControlNet& net : extraction.controls)
    if (net.net >= 0) quiet[net.net] = true;
  for (size_t n = 0; n < snapshot.nets.size(); ++n) {
    const Net& net = snapshot.nets[n];
    const std::string& type = net.sigType;
    if (type == "clock" || type == "reset" || type == "power" || type == "ground" ||
        type == "tieoff" || net.terms.size() > fanout)
      quiet[n] = true;
  }
  return quiet;
}

struct Placer::Layout {
  struct Cell {
    int inst, master, width, pad, row, site, fenceLo, fenceHi;
  };
  struct Extent {
    int row, lo, hi;
  };
  struct Net {
    bool fixed;
    Coord fx0, fx1, fy0, fy1;
    Coord ax0, ax1, ay0, ay1;
    double weight;
  };
  std::vector<Cell> cells;
  std::vector<int> order;  // by row, then along the fill direction
  std::vector<Extent> extents;
  std::vector<Net> nets;
  bool rowsAxis = true;
  bool compact = false;
  int pitchNum = 1, pitchDen = 1;
  int dirX = 1, dirY = 1;
  int rowLo = 0, rowHi = 0, siteLo = 0, siteHi = 0;
  double internal = 0;  // weighted wire of the nets that stay inside the lane
  double reference = 0;  // weighted wire of the same nets at global placement
};

struct Placer::Candidate {
  double cost;
  double wire;
  int layout;
  int shiftRow;
  int shiftSite;
};

Placer::Placer(const SiteModel& sites, const Extraction& extraction,
               const Selection& selection, const Settings& settings,
               const std::vector<int>& holdSites)
    : sites_(sites),
      snapshot_(sites.snapshot()),
      extraction_(extraction),
      selection_(selection),
      settings_(settings),
      holdSites_(holdSites) {
  const Snapshot& s = snapshot_;
  size_t insts = s.insts.size();
  holdSites_.resize(insts, 0);
  arrayOf_.assign(insts, -1);
  laneMark_.assign(insts, 0);
  displacedAt_.assign(insts, -1);
  centerX_.resize(insts);
  centerY_.resize(insts);
  for (size_t i = 0; i < insts; ++i) {
    Rect box = placedBox(s.insts[i], s.masters[s.insts[i].master]);
    centerX_[i] = (box.x0 + box.x1) / 2;
    centerY_[i] = (box.y0 + box.y1) / 2;
  }

  // slack criticality of every cell against the shortest clock of its mode
  weight_.assign(insts, 1.0);
  for (size_t sc = 0; sc < s.scenes.size(); ++sc) {
    if (s.scenes[sc].role != "slow" || sc >= s.instSlack.size()) continue;
    double period = 0;
    for (const Clock& clock : s.clocks)
      if (clock.mode == s.scenes[sc].mode && (period == 0 || clock.period < period))
        period = clock.period;
    if (period <= 0) continue;
    for (size_t i = 0; i < insts; ++i) {
      double slack = s.instSlack[sc][i];
      if (!std::isfinite(slack)) continue;
      double critical = (settings.candidateFraction * period - slack) / period;
      weight_[i] = std::max(weight_[i], 1 + 9 * std::clamp(critical, 0.0, 1.0));
    }
  }

  owners_.assign(insts, 0);
  for (const Datapath& path : extraction.datapaths) {
    std::set<int> cells(path.shared.begin(), path.shared.end());
    for (const SliceCell& cell : path.slices) cells.insert(cell.inst);
    for (int inst : cells)
      if (inst >= 0) ++owners_[inst];
  }

  quietNet_ = quietNets(s, extraction);
  instNets_.assign(insts, {});
  for (size_t n = 0; n < s.nets.size(); ++n) {
    if (quietNet_[n]) continue;
    for (const Term& term : s.nets[n].terms) {
      if (term.inst < 0) continue;
      auto& list = instNets_[term.inst];
      if (list.empty() || list.back() != static_cast<int>(n)) list.push_back(static_cast<int>(n));
    }
  }

  taken_.assign(sites.rowCount(), std::vector<uint8_t>(sites.siteCount(), 0));
  stamp_.assign(sites.rowCount(), std::vector<uint32_t>(sites.siteCount(), 0));

  residents_.assign(sites.rowCount(), {});
  for (size_t i = 0; i < insts; ++i) {
    const Inst& inst = s.insts[i];
    if (inst.status != Status::Placed || !sites.usable(inst.master)) continue;
    Rect box = placedBox(inst, s.masters[inst.master]);
    widestResident_ = std::max(widestResident_, box.x1 - box.x0);
    int rowLo = std::max(0, sites.rowAt(box.y0));
    int rowHi = std::min(sites.rowCount() - 1, sites.rowAt(box.y1 - 1));
    for (int r = rowLo; r <= rowHi; ++r)
      residents_[r].push_back({box.x0, box.x1, static_cast<int>(i)});
  }
  for (auto& row : residents_)
    std::sort(row.begin(), row.end(), [](const Resident& a, const Resident& b) {
      return a.x0 != b.x0 ? a.x0 < b.x0 : a.inst < b.inst;
    });
}

int Placer::paddingOf(int inst, int width) const {
  if (settings_.paddingFraction <= 0) return 0;
  int pad = std::max(1, static_cast<int>(std::ceil(settings_.paddingFraction * width - 1e-9)));
  return std::max(pad, holdSites_[inst]);
}

Coord Placer::pinX(int inst, const std::string& pin, Coord& y) const {
  const Inst& i = snapshot_.insts[inst];
  const Master& master = snapshot_.masters[i.master];
  const MasterPin* mpin = master.pin(pin);
  if (!mpin || mpin->shapes.empty()) {
    y = centerY_[inst];
    return centerX_[inst];
  }
  LocalRect bounds = {INT64_MAX, INT64_MAX, INT64_MIN, INT64_MIN};
  for (const PinShape& shape : mpin->shapes) {
    bounds.x0 = std::min(bounds.x0, shape.box.x0);
    bounds.y0 = std::min(bounds.y0, shape.box.y0);
    bounds.x1 = std::max(bounds.x1, shape.box.x1);
    bounds.y1 = std::max(bounds.y1, shape.box.y1);
  }
  LocalRect placed = transformRect(bounds, master.width, master.height, i.orient);
  y = i.y + (placed.y0 + placed.y1) / 2;
  return i.x + (placed.x0 + placed.x1) / 2;
}

// a macro pin, a cell centre or a placed port; false for an unplaced port
bool Placer::termPoint(const Term& term, Coord& x, Coord& y) const {
  const Snapshot& s = snapshot_;
  if (term.inst >= 0) {
    if (macroLike(s.masters[s.insts[term.inst].master])) {
      x = pinX(term.inst, term.pin, y);
    } else {
      x = centerX_[term.inst], y = centerY_[term.inst];
    }
    return true;
  }
  const Port& port = s.ports[term.port];
  if (port.side == '-') return false;
  x = port.x, y = port.y;
  return true;
}

Placer::Lane Placer::prepareLane(int datapath) const {
  const Snapshot& s = snapshot_;
  const Datapath& path = extraction_.datapaths[datapath];
  Lane lane;
  lane.datapath = datapath;
  int width = path.width;
  for (const SliceCell& cell : path.slices) width = std::max(width, cell.bit + 1);
  lane.bits.assign(std::max(width, 0), {});

  std::set<int> seen;
  double sumX = 0, sumY = 0;
  for (const SliceCell& cell : path.slices) {
    if (cell.inst < 0 || cell.bit < 0 || !seen.insert(cell.inst).second) continue;
    if (arrayOf_[cell.inst] >= 0) continue;
    const Inst& inst = s.insts[cell.inst];
    if (inst.status != Status::Placed || !sites_.usable(inst.master) ||
        sites_.heightRows(inst.master) != 1) {
      lane.unplaceable.push_back(cell.inst);
      continue;
    }
    int w = sites_.widthSites(inst.master);
    int pad = paddingOf(cell.inst, w);
    lane.bits[cell.bit].push_back({cell.inst, inst.master, w, pad, cell.stage});
    sumX += centerX_[cell.inst];
    sumY += centerY_[cell.inst];
    ++lane.cellCount;
  }
  if (lane.cellCount) {
    lane.centroidX = sumX / lane.cellCount;
    lane.centroidY = sumY / lane.cellCount;
  }
  for (auto& cells : lane.bits) {
    std::sort(cells.begin(), cells.end(), [&](const LaneCell& a, const LaneCell& b) {
      if (a.stage != b.stage) return a.stage < b.stage;
      const std::string& ma = s.masters[a.master].name;
      const std::string& mb = s.masters[b.master].name;
      if (ma != mb) return ma < mb;
      if (centerX_[a.inst] != centerX_[b.inst]) return centerX_[a.inst] < centerX_[b.inst];
      return s.insts[a.inst].name < s.insts[b.inst].name;
    });
  }
  anchorLane(lane);
  return lane;
}

void Placer::anchorLane(Lane& lane) const {
  const Snapshot& s = snapshot_;
  const Datapath& path = extraction_.datapaths[lane.datapath];
  if (path.anchor < 0) return;

  // the anchor's widest pin word in the datapath
  const Word* word = nullptr;
  for (int id : path.members) {
    for (const Word& candidate : extraction_.words) {
      if (candidate.id != id || candidate.kind != WordKind::Macro) continue;
      bool onAnchor = false;
      for (const Bit& bit : candidate.bits) onAnchor = onAnchor || bit.inst == path.anchor;
      if (!onAnchor) continue;
      if (!word || candidate.bits.size() > word->bits.size()) word = &candidate;
    }
  }
  if (!word) return;

  const Inst& macro = s.insts[path.anchor];
  const Master& master = s.masters[macro.master];
  Rect box = placedBox(macro, master);
  int votes[4] = {0, 0, 0, 0};  // L R B T
  int outputs = 0, inputs = 0;
  std::vector<std::pair<Coord, Coord>> centers(lane.bits.size(), {INT64_MIN, INT64_MIN});
  for (size_t b = 0; b < word->bits.size() && b < lane.bits.size(); ++b) {
    const Bit& bit = word->bits[b];
    if (bit.inst != path.anchor) continue;
    const MasterPin* pin = master.pin(bit.pin);
    if (!pin || pin->shapes.empty()) continue;
    Coord y;
    Coord x = pinX(bit.inst, bit.pin, y);
    centers[b] = {x, y};
    Coord distance[4] = {x - box.x0, box.x1 - x, y - box.y0, box.y1 - y};
    ++votes[std::min_element(distance, distance + 4) - distance];
    if (pin->direction == Direction::Output) ++outputs;
    if (pin->direction == Direction::Input) ++inputs;
  }
  int side = static_cast<int>(std::max_element(votes, votes + 4) - votes);
  if (votes[side] == 0) return;

  lane.anchor = path.anchor;
  lane.edge = "LRBT"[side];
  lane.rowsAxis = side < 2;
  lane.source = outputs >= inputs;
  lane.edgeCoord = side == 0 ? box.x0 : side == 1 ? box.x1 : side == 2 ? box.y0 : box.y1;
  lane.pin.assign(lane.bits.size(), std::nan(""));
  std::vector<double> known;
  for (size_t b = 0; b < centers.size(); ++b) {
    if (centers[b].first == INT64_MIN) continue;
    lane.pin[b] = static_cast<double>(lane.rowsAxis ? centers[b].second : centers[b].first);
    known.push_back(lane.pin[b]);
  }
  int first = -1, last = -1;
  for (size_t b = 0; b < lane.pin.size(); ++b) {
    if (std::isnan(lane.pin[b])) continue;
    if (first < 0) first = static_cast<int>(b);
    last = static_cast<int>(b);
  }
  lane.descending = first >= 0 && lane.pin[last] < lane.pin[first];
  std::sort(known.begin(), known.end());
  std::vector<double> gaps;
  for (size_t i = 1; i < known.size(); ++i)
    if (known[i] > known[i - 1]) gaps.push_back(known[i] - known[i - 1]);
  if (!gaps.empty()) {
    std::nth_element(gaps.begin(), gaps.begin() + gaps.size() / 2, gaps.end());
    lane.pinPitch = gaps[gaps.size() / 2];
  } else {
    lane.pinPitch = static_cast<double>(lane.rowsAxis ? sites_.rowHeight() : sites_.siteWidth());
  }
}

// column plan shared by the lanes: row within the slice and offset of each
// place; returns the longest row of a slice
int Placer::columnPlan(const std::vector<std::vector<int>>& planWidth, int num, int den,
                       std::vector<std::vector<std::pair<int, int>>>& plan) {
  int longest = 1;
  plan.assign(planWidth.size(), {});
  for (size_t b = 0; b < planWidth.size(); ++b) {
    std::vector<int> fill(den == 1 ? num : 1, 0);
    int start = -1, end = -1;
    for (int width : planWidth[b]) {
      int sub = static_cast<int>(std::min_element(fill.begin(), fill.end()) - fill.begin());
      plan[b].emplace_back(sub, stageOffset(fill[sub], width, start, end));
    }
    longest = std::max(longest, *std::max_element(fill.begin(), fill.end()));
  }
  return longest;
}

// pitches for a free array: the squarest shape, and for each band near its
// cells the squarest shape that fits the band with a tenth of the band left
// for masked sites
std::vector<std::pair<int, int>> Placer::freePitches(const Lane& lane,
                                                     const std::vector<std::vector<int>>& planWidth,
                                                     int searchRows, int searchSites) const {
  const double rowHeight = static_cast<double>(sites_.rowHeight());
  const double siteWidth = static_cast<double>(sites_.siteWidth());
  int bits = std::max<int>(1, static_cast<int>(planWidth.size()));
  std::vector<std::vector<std::pair<int, int>>> plan;
  auto shape = [&](int num, int den, int& length, int& height) {
    length = den * columnPlan(planWidth, num, den, plan);
    height = (bits * num + den - 1) / den;
  };

  double area = 0;
  for (const auto& widths : planWidth)
    for (int w : widths) area += w;
  double aspect = area / bits * siteWidth / (bits * rowHeight);
  int num = 1, den = 1;
  if (aspect >= 1) {
    num = std::clamp(static_cast<int>(std::lround(std::sqrt(aspect))), 1, 8);
  } else {
    den = std::clamp(static_cast<int>(std::lround(std::sqrt(1 / aspect))), 1, 8);
  }
  std::vector<std::pair<int, int>> pitches{{num, den}};

  int row = sites_.rowAt(static_cast<Coord>(lane.centroidY));
  int site = sites_.siteAt(static_cast<Coord>(lane.centroidX));
  std::set<std::pair<int, int>> sizes;
  for (const Band& band : sites_.bands()) {
    if (band.rowHi < row - searchRows || band.rowLo > row + searchRows ||
        band.siteHi < site - searchSites || band.siteLo > site + searchSites)
      continue;
    sizes.emplace(band.width(), band.rowHi - band.rowLo + 1);
  }
  for (const auto& [width, rows] : sizes) {
    int length, height;
    int n = num, d = den;
    shape(n, d, length, height);
    while (length > width * 9 / 10 && n < 64) {
      if (d > 1) {
        --d;
      } else {
        ++n;
      }
      shape(n, d, length, height);
    }
    if (length <= width * 9 / 10 && height <= rows &&
        std::find(pitches.begin(), pitches.end(), std::make_pair(n, d)) == pitches.end())
      pitches.emplace_back(n, d);
  }
  return pitches;
}

// each bit's pin in slots from the origin, less half a slice, and the bits
// in the order of their pins
std::vector<int> Placer::pinTargets(const Lane& lane, double origin, double slot, double half,
                                    std::vector<double>& target) {
  target = lane.pin;
  fillGaps(target, (lane.descending ? -1 : 1) * lane.pinPitch);
  for (double& t : target) t = (t - origin) / slot - half;
  std::vector<int> order(target.size());
  for (size_t b = 0; b < order.size(); ++b) order[b] = static_cast<int>(b);
  std::stable_sort(order.begin(), order.end(),
                   [&](int a, int b) { return target[a] < target[b]; });
  return order;
}

void Placer::buildRowsAxis(const Lane& lane, const std::vector<std::vector<int>>& planWidth,
                           Layout& layout) const {
  const Coord rowHeight = sites_.rowHeight();
  const Coord siteWidth = sites_.siteWidth();
  int bits = static_cast<int>(lane.bits.size());

  int num = layout.pitchNum, den = layout.pitchDen;
  if (lane.anchor >= 0) nearestRatio(lane.pinPitch / rowHeight, true, num, den);
  std::vector<std::vector<std::pair<int, int>>> plan;
  int longest = columnPlan(planWidth, num, den, plan);
  layout.pitchNum = num;
  layout.pitchDen = den;
  int span = den == 1 ? num : 1;

  // rows of each cell: a free array stacks its slices; an anchored one puts
  // each slice on the rows nearest its own pin, so that pins closer than the
  // pitch make neighbouring slices share a row rather than drift away
  std::vector<std::vector<std::pair<int, int>>> rowDepth(bits);
  if (lane.anchor >= 0 && den == 1) {
    std::vector<double> target;
    std::vector<int> order = pinTargets(lane, static_cast<double>(sites_.rowY(0)),
                                        static_cast<double>(rowHeight), num / 2.0, target);
    std::map<int, int> fill;
    longest = 1;
    for (int b : order) {
      int first = static_cast<int>(std::lround(target[b]));
      double centre = target[b] + num / 2.0;
      int start = -1, end = -1;
      for (size_t j = 0; j < lane.bits[b].size(); ++j) {
        int best = first;
        for (int row = first + 1; row < first + num; ++row) {
          int a = fill[row], c = fill[best];
          if (a < c || (a == c && std::fabs(row + 0.5 - centre) < std::fabs(best + 0.5 - centre)))
            best = row;
        }
        int offset = stageOffset(fill[best], planWidth[b][j], start, end);
        rowDepth[b].emplace_back(best, offset);
        longest = std::max(longest, fill[best]);
      }
    }
  } else {
    std::vector<int> slot(bits);
    if (lane.anchor >= 0) {
      double slotHeight = static_cast<double>(rowHeight) / den;
      std::vector<double> target;
      std::vector<int> order = pinTargets(lane, static_cast<double>(sites_.rowY(0)),
                                          slotHeight, 0.5, target);
      std::vector<double> sorted(bits);
      for (int i = 0; i < bits; ++i) sorted[i] = target[order[i]];
      std::vector<int> aligned = alignSlots(sorted, 1);
      for (int i = 0; i < bits; ++i) slot[order[i]] = aligned[i];
    } else {
      for (int b = 0; b < bits; ++b) slot[b] = b * span;
    }
    for (int b = 0; b < bits; ++b) {
      for (size_t j = 0; j < lane.bits[b].size(); ++j) {
        auto [sub, offset] = plan[b][j];
        if (den == 1) {
          rowDepth[b].emplace_back(slot[b] + (layout.dirY > 0 ? sub : num - 1 - sub), offset);
        } else {
          int row = floorDiv(slot[b], den);
          rowDepth[b].emplace_back(row, (slot[b] - row * den) * longest + offset);
        }
      }
    }
  }

  // depth start: at the anchor edge, else at zero
  int nearLeft = 0, nearRight = longest;
  if (lane.anchor >= 0) {
    if (lane.edge == 'L') {
      int edge = sites_.siteAt(lane.edgeCoord);
      nearLeft = edge - longest, nearRight = edge;
    } else {
      int edge = sites_.siteAt(lane.edgeCoord + siteWidth - 1);
      nearLeft = edge, nearRight = edge + longest;
    }
  }
  for (int b = 0; b < bits; ++b) {
    for (size_t j = 0; j < lane.bits[b].size(); ++j) {
      const LaneCell& cell = lane.bits[b][j];
      auto [row, depth] = rowDepth[b][j];
      int site = layout.dirX > 0 ? nearLeft + depth : nearRight - depth - cell.width - cell.pad;
      layout.cells.push_back(
          {cell.inst, cell.master, cell.width, cell.pad, row, site, noFence, noFence});
    }
  }
}

void Placer::buildSitesAxis(const Lane& lane, const std::vector<std::vector<int>>& planWidth,
                            Layout& layout) const {
  const Coord siteWidth = sites_.siteWidth();
  int bits = static_cast<int>(lane.bits.size());
  int num, den;
  nearestRatio(lane.pinPitch / siteWidth, false, num, den);
  layout.pitchNum = num;
  layout.pitchDen = 1;

  // a slice wider than its pitch takes more tiers
  int widest = 1;
  for (const auto& widths : planWidth)
    for (int w : widths) widest = std::max(widest, w);
  int tiers = std::max(1, (widest + num - 1) / num);
  int column = tiers * num;

  std::vector<double> target;
  std::vector<int> order = pinTargets(lane, static_cast<double>(sites_.siteX(0)),
                                      static_cast<double>(siteWidth), column / 2.0, target);
  std::vector<int> start(bits), tierOf(bits);
  for (int tier = 0; tier < tiers; ++tier) {
    std::vector<int> members;
    for (int i = tier; i < bits; i += tiers) members.push_back(order[i]);
    std::vector<double> sorted(members.size());
    for (size_t k = 0; k < members.size(); ++k) sorted[k] = target[members[k]];
    std::vector<int> aligned = alignSlots(sorted, column);
    for (size_t k = 0; k < members.size(); ++k) {
      start[members[k]] = aligned[k];
      tierOf[members[k]] = tier;
    }
  }

  // levels of each slice, packed to the column width and centred in it
  std::vector<std::vector<std::pair<int, int>>> plan(bits);
  std::vector<int> levels(tiers, 1);
  for (int b = 0; b < bits; ++b) {
    int level = 0, fill = 0;
    std::vector<int> used{0};
    for (int width : planWidth[b]) {
      if (fill + width > column && fill > 0) ++level, fill = 0, used.push_back(0);
      plan[b].emplace_back(level, fill);
      fill += width;
      used[level] = fill;
    }
    for (auto& [level, offset] : plan[b]) offset += (column - used[level]) / 2;
    levels[tierOf[b]] = std::max(levels[tierOf[b]], level + 1);
  }
  std::vector<int> tierBase(tiers, 0);
  for (int t = 1; t < tiers; ++t) tierBase[t] = tierBase[t - 1] + levels[t - 1];
  int height = tierBase[tiers - 1] + levels[tiers - 1];

  int nearRow = lane.edge == 'B' ? sites_.rowAt(lane.edgeCoord - 1)
                                 : sites_.rowAt(lane.edgeCoord);
  int bottom = lane.edge == 'B' ? nearRow - height + 1 : nearRow;
  int top = bottom + height - 1;
  for (int b = 0; b < bits; ++b) {
    for (size_t j = 0; j < lane.bits[b].size(); ++j) {
      const LaneCell& cell = lane.bits[b][j];
      auto [level, offset] = plan[b][j];
      int depth = tierBase[tierOf[b]] + level;
      int row = layout.dirY > 0 ? bottom + depth : top - depth;
      int site = layout.dirX > 0 ? start[b] + offset
                                 : start[b] + column - offset - cell.width - cell.pad;
      layout.cells.push_back({cell.inst, cell.master, cell.width, cell.pad, row, site,
                              start[b], start[b] + column});
    }
  }
}

std::vector<Placer::Layout> Placer::layouts(const Lane& lane,
                                            const std::vector<std::vector<int>>& planWidth,
                                            int searchRows, int searchSites) const {
  std::vector<Layout> result;
  if (lane.anchor >= 0) {
    Layout layout;
    layout.rowsAxis = lane.rowsAxis;
    if (lane.rowsAxis) {
      bool away = lane.source;  // stages run from the source word outward
      bool right = lane.edge == 'R';
      layout.dirX = (away == right) ? 1 : -1;
      layout.dirY = lane.descending ? -1 : 1;
      buildRowsAxis(lane, planWidth, layout);
    } else {
      bool away = lane.source;
      bool up = lane.edge == 'T';
      layout.dirY = (away == up) ? 1 : -1;
      layout.dirX = lane.descending ? -1 : 1;
      buildSitesAxis(lane, planWidth, layout);
    }
    finishLayout(lane, layout);
    result.push_back(std::move(layout));
  } else {
    for (auto [num, den] : freePitches(lane, planWidth, searchRows, searchSites)) {
      for (int dir : {1, -1}) {
        Layout layout;
        layout.dirX = dir;
        layout.pitchNum = num;
        layout.pitchDen = den;
        buildRowsAxis(lane, planWidth, layout);
        finishLayout(lane, layout);
        result.push_back(std::move(layout));
      }
    }
  }
  return result;
}

void Placer::finishLayout(const Lane& lane, Layout& layout) const {
  const Snapshot& s = snapshot_;
  if (layout.cells.empty()) return;
  auto bounds = [&]() {
    layout.rowLo = layout.siteLo = INT_MAX;
    layout.rowHi = layout.siteHi = INT_MIN;
    for (const auto& cell : layout.cells) {
      layout.rowLo = std::min(layout.rowLo, cell.row);
      layout.rowHi = std::max(layout.rowHi, cell.row);
      layout.siteLo = std::min(layout.siteLo, cell.site);
      layout.siteHi = std::max(layout.siteHi, cell.site + cell.width + cell.pad);
    }
  };
  bounds();

  // a free array starts centred on its cells' global placement
  if (lane.anchor < 0) {
    int rowShift = sites_.rowAt(static_cast<Coord>(lane.centroidY)) -
                   (layout.rowLo + layout.rowHi) / 2;
    int siteShift = sites_.siteAt(static_cast<Coord>(lane.centroidX)) -
                    (layout.siteLo + layout.siteHi) / 2;
    for (auto& cell : layout.cells) {
      cell.row += rowShift;
      cell.site += siteShift;
    }
    bounds();
  }

  layout.order.resize(layout.cells.size());
  for (size_t i = 0; i < layout.cells.size(); ++i) layout.order[i] = static_cast<int>(i);
  std::sort(layout.order.begin(), layout.order.end(), [&](int a, int b) {
    const auto& x = layout.cells[a];
    const auto& y = layout.cells[b];
    if (x.row != y.row) return x.row < y.row;
    return layout.dirX > 0 ? x.site < y.site : x.site > y.site;
  });
  for (int index : layout.order) {
    const auto& cell = layout.cells[index];
    if (layout.extents.empty() || layout.extents.back().row != cell.row)
      layout.extents.push_back({cell.row, cell.site, cell.site + cell.width + cell.pad});
    auto& extent = layout.extents.back();
    extent.lo = std::min(extent.lo, cell.site);
    extent.hi = std::max(extent.hi, cell.site + cell.width + cell.pad);
  }

  // nets that leave the lane, weighted by the slack through the lane
  std::map<int, int> cellOf;
  for (size_t i = 0; i < layout.cells.size(); ++i)
    cellOf[layout.cells[i].inst] = static_cast<int>(i);
  std::set<int> nets;
  for (const auto& cell : layout.cells)
    for (int net : instNets_[cell.inst]) nets.insert(net);
  double period = selection_.timing[lane.datapath].period;
  std::vector<int> slowScenes;
  for (size_t sc = 0; sc < s.scenes.size(); ++sc)
    if (s.scenes[sc].role == "slow") slowScenes.push_back(static_cast<int>(sc));
  for (int n : nets) {
    Layout::Net net{false, INT64_MAX, INT64_MIN, INT64_MAX, INT64_MIN,
                    INT64_MAX, INT64_MIN, INT64_MAX, INT64_MIN, 1.0};
    Coord gx0 = INT64_MAX, gx1 = INT64_MIN, gy0 = INT64_MAX, gy1 = INT64_MIN;
    double slack = std::numeric_limits<double>::infinity();
    for (const Term& term : s.nets[n].terms) {
      Coord x, y;
      auto inLane = term.inst >= 0 ? cellOf.find(term.inst) : cellOf.end();
      if (inLane != cellOf.end()) {
        gx0 = std::min(gx0, centerX_[term.inst]), gx1 = std::max(gx1, centerX_[term.inst]);
        gy0 = std::min(gy0, centerY_[term.inst]), gy1 = std::max(gy1, centerY_[term.inst]);
        const auto& cell = layout.cells[inLane->second];
        x = sites_.siteX(cell.site) + s.masters[cell.master].width / 2;
        y = sites_.rowY(cell.row) + sites_.rowHeight() / 2;
        net.ax0 = std::min(net.ax0, x), net.ax1 = std::max(net.ax1, x);
        net.ay0 = std::min(net.ay0, y), net.ay1 = std::max(net.ay1, y);
        for (int sc : slowScenes) slack = std::min(slack, s.instSlack[sc][term.inst]);
        continue;
      }
      if (!termPoint(term, x, y)) continue;
      net.fixed = true;
      net.fx0 = std::min(net.fx0, x), net.fx1 = std::max(net.fx1, x);
      net.fy0 = std::min(net.fy0, y), net.fy1 = std::max(net.fy1, y);
      gx0 = std::min(gx0, x), gx1 = std::max(gx1, x);
      gy0 = std::min(gy0, y), gy1 = std::max(gy1, y);
    }
    if (period > 0 && std::isfinite(slack)) {
      double critical = (settings_.candidateFraction * period - slack) / period;
      net.weight = 1 + 9 * std::clamp(critical, 0.0, 1.0);
    }
    if (gx1 >= gx0) layout.reference += net.weight * static_cast<double>(gx1 - gx0 + gy1 - gy0);
    if (!net.fixed) {
      layout.internal +=
          net.weight * static_cast<double>(net.ax1 - net.ax0 + net.ay1 - net.ay0);
      continue;
    }
    layout.nets.push_back(net);
  }
}

double Placer::cost(const Layout& layout, int shiftRow, int shiftSite, double* wireOnly) const {
  Coord dx = shiftSite * sites_.siteWidth();
  Coord dy = shiftRow * sites_.rowHeight();
  double wire = 0;
  for (const auto& net : layout.nets) {
    Coord width = std::max(net.fx1, net.ax1 + dx) - std::min(net.fx0, net.ax0 + dx);
    Coord height = std::max(net.fy1, net.ay1 + dy) - std::min(net.fy0, net.ay0 + dy);
    wire += net.weight * static_cast<double>(width + height);
  }
  if (wireOnly) *wireOnly = layout.internal + wire;
  double pushed = 0;
  for (const auto& extent : layout.extents) {
    int row = extent.row + shiftRow;
    if (row < 0 || row >= sites_.rowCount()) continue;
    Coord x0 = sites_.siteX(extent.lo + shiftSite);
    Coord x1 = sites_.siteX(extent.hi + shiftSite);
    const auto& residents = residents_[row];
    auto it = std::lower_bound(residents.begin(), residents.end(), x0 - widestResident_,
                               [](const Resident& r, Coord value) { return r.x0 < value; });
    for (; it != residents.end() && it->x0 < x1; ++it) {
      if (it->x1 <= x0 || arrayOf_[it->inst] >= 0 || laneMark_[it->inst] == laneStamp_)
        continue;
      pushed += weight_[it->inst] * static_cast<double>(std::min(it->x1 - x0, x1 - it->x0));
    }
  }
  return layout.internal + wire + pushed;
}

bool Placer::siteTaken(int row, int site) const {
  return taken_[row][site] != 0 || stamp_[row][site] == attempt_;
}

bool Placer::legalize(const Layout& layout, int shiftRow, int shiftSite, ArrayPlan& array) {
  ++attempt_;
  const int sitesInRow = sites_.siteCount();
  std::vector<PlacedCell> placed;
  placed.reserve(layout.cells.size());
  int padding = 0;
  enum class Probe { Fits, Skip, Stop };
  auto probe = [&](int row, int site, int width) {
    for (int k = site; k < site + width; ++k) {
      SiteState state = sites_.state(row, k);
      if (state == SiteState::Outside || taken_[row][k] != 0) return Probe::Stop;
      if (state != SiteState::Free || stamp_[row][k] == attempt_) return Probe::Skip;
    }
    return Probe::Fits;
  };
  auto usablePad = [&](int row, int k) {
    return sites_.state(row, k) == SiteState::Free && stamp_[row][k] != attempt_;
  };

  size_t i = 0;
  while (i < layout.order.size()) {
    int row = layout.cells[layout.order[i]].row + shiftRow;
    if (row < 0 || row >= sites_.rowCount()) return false;
    int cursor = layout.dirX > 0 ? INT_MIN : INT_MAX;
    for (; i < layout.order.size() && layout.cells[layout.order[i]].row + shiftRow == row; ++i) {
      const auto& cell = layout.cells[layout.order[i]];
      int low = cell.fenceLo == noFence ? 0 : cell.fenceLo + shiftSite;
      int high = cell.fenceHi == noFence ? sitesInRow : cell.fenceHi + shiftSite;
      low = std::max(low, 0);
      high = std::min(high, sitesInRow);
      Orient orient = sites_.orientFor(cell.master, row, layout.dirX < 0);
      int at = -1;
      if (layout.dirX > 0) {
        for (int k = std::max({cell.site + shiftSite, cursor, low});; ++k) {
          if (k + cell.width + cell.pad > high) return false;
          Probe result = probe(row, k, cell.width);
          if (result == Probe::Stop) return false;
          if (result == Probe::Skip || !sites_.clearOfVias(cell.master, row, k, orient)) continue;
          int p = k + cell.width, got = 0;
          for (; got < cell.pad; ++p) {
            if (p >= high || sites_.state(row, p) == SiteState::Outside || taken_[row][p] != 0)
              return false;
            if (usablePad(row, p)) ++got;
          }
          at = k;
          cursor = p;
          break;
        }
      } else {
        int limit = std::min(cursor, high);
        for (int k = std::min(cell.site + shiftSite, limit - cell.width - cell.pad);; --k) {
          if (k < low) return false;
          Probe result = probe(row, k, cell.width);
          if (result == Probe::Stop) return false;
          if (result == Probe::Skip || !sites_.clearOfVias(cell.master, row, k, orient)) continue;
          int got = 0;
          bool blocked = false;
          for (int p = k + cell.width; p < limit && got < cell.pad; ++p) {
            if (sites_.state(row, p) == SiteState::Outside || taken_[row][p] != 0) {
              blocked = true;
              break;
            }
            if (usablePad(row, p)) ++got;
          }
          if (blocked) return false;
          if (got < cell.pad) continue;
          at = k;
          cursor = k;
          break;
        }
      }

      // cell and padding sites
      for (int k = at; k < at + cell.width; ++k) stamp_[row][k] = attempt_;
      int got = 0;
      for (int p = at + cell.width; got < cell.pad; ++p) {
        if (usablePad(row, p)) {
          stamp_[row][p] = attempt_;
          ++got;
        }
      }
      padding += cell.pad;
      placed.push_back({cell.inst, sites_.siteX(at), sites_.rowY(row), orient});
    }
  }

  // box: every site free of other arrays, one band
  int rowLo = INT_MAX, rowHi = INT_MIN, siteLo = INT_MAX, siteHi = INT_MIN;
  for (const auto& extent : layout.extents) {
    int row = extent.row + shiftRow;
    rowLo = std::min(rowLo, row);
    rowHi = std::max(rowHi, row);
  }
  std::vector<SiteRun> runs;
  for (int row = rowLo; row <= rowHi; ++row) {
    const auto& stamps = stamp_[row];
    int k = 0;
    while (k < sitesInRow) {
      if (stamps[k] != attempt_) {
        ++k;
        continue;
      }
      int from = k;
      while (k < sitesInRow && stamps[k] == attempt_) ++k;
      runs.push_back({row, from, k});
      siteLo = std::min(siteLo, from);
      siteHi = std::max(siteHi, k);
    }
  }
  if (runs.empty()) return false;
  int band = sites_.bandAt(rowLo, siteLo);
  if (band < 0) return false;
  for (int row = rowLo; row <= rowHi; ++row) {
    if (sites_.bandAt(row, siteLo) != band) return false;
    for (int k = siteLo; k < siteHi; ++k) {
      if (taken_[row][k] != 0 || sites_.state(row, k) == SiteState::Outside) return false;
    }
  }

  array.band = band;
  array.box = {sites_.siteX(siteLo), sites_.rowY(rowLo), sites_.siteX(siteHi),
               sites_.rowY(rowHi) + sites_.rowHeight()};
  array.rowsAxis = layout.rowsAxis;
  array.pitchNum = layout.pitchNum;
  array.pitchDen = layout.pitchDen;
  array.mirrorY = layout.dirX < 0;
  array.mirrorX = layout.dirY < 0;
  array.paddingSites = padding;
  array.cells = std::move(placed);
  array.runs = std::move(runs);
  return true;
}

// cell and padding sites of an array, and its cells where they now lie
void Placer::holdCells(const ArrayPlan& array) {
  for (const SiteRun& run : array.runs)
    for (int k = run.siteLo; k < run.siteHi; ++k) taken_[run.row][k] = 2;
  for (const PlacedCell& cell : array.cells) {
    arrayOf_[cell.inst] = array.number;
    const Master& master = snapshot_.masters[snapshot_.insts[cell.inst].master];
    centerX_[cell.inst] = cell.x + master.width / 2;
    centerY_[cell.inst] = cell.y + master.height / 2;
  }
}

void Placer::commit(ArrayPlan& array) {
  array.number = ++arrays_;
  int rowLo = sites_.rowAt(array.box.y0);
  int rowHi = sites_.rowAt(array.box.y1 - 1);
  int siteLo = sites_.siteAt(array.box.x0);
  int siteHi = sites_.siteAt(array.box.x1 - 1);
  for (int row = rowLo; row <= rowHi; ++row)
    for (int k = siteLo; k <= siteHi; ++k) taken_[row][k] = 1;
  holdCells(array);
  boxes_.push_back(array.box);
}

// the cheapest legal origin within the window around the lane's start
bool Placer::searchWindow(const Lane& lane, const std::vector<Layout>& options, int searchRows,
                          int searchSites, bool alignedOnly,
                          std::set<std::tuple<int, int, int>>& failed, LaneResult& result) {
  // coarse search of every band near the lane, then the best spots in full
  std::vector<Candidate> candidates;
  std::set<std::tuple<int, int, int>> seen;
  auto consider = [&](int layoutIndex, int shiftRow, int shiftSite) {
    if (failed.count({layoutIndex, shiftRow, shiftSite})) return;
    if (!seen.emplace(layoutIndex, shiftRow, shiftSite).second) return;
    const Layout& layout = options[layoutIndex];
    if (alignedOnly && (layout.rowsAxis ? shiftRow : shiftSite) != 0) return;
    Rect box{sites_.siteX(layout.siteLo + shiftSite), sites_.rowY(layout.rowLo + shiftRow),
             sites_.siteX(layout.siteHi + shiftSite),
             sites_.rowY(layout.rowHi + shiftRow) + sites_.rowHeight()};
    for (const Rect& other : boxes_)
      if (other.overlaps(box)) return;
    double wire = 0;
    double total = cost(layout, shiftRow, shiftSite, &wire);
    // an origin where the array's nets come out longer than at global
    // placement only moves the loss elsewhere, so it is never tried
    if (settings_.wireGuard && wire > layout.reference) return;
    candidates.push_back({total, wire, layoutIndex, shiftRow, shiftSite});
  };
  struct Range {
    int layout, rowLo, rowHi, siteLo, siteHi, rowStep, siteStep;
  };
  std::vector<Range> ranges;
  for (size_t li = 0; li < options.size(); ++li) {
    const Layout& layout = options[li];
    for (const Band& band : sites_.bands()) {
      bool near = band.rowHi >= layout.rowLo - searchRows &&
                  band.rowLo <= layout.rowHi + searchRows &&
                  band.siteHi > layout.siteLo - searchSites &&
                  band.siteLo < layout.siteHi + searchSites;
      if (!near) continue;
      result.widestBand = std::max(result.widestBand, band.width());
      Range range{static_cast<int>(li),
                  std::max(-searchRows, band.rowLo - layout.rowLo),
                  std::min(searchRows, band.rowHi - layout.rowHi),
                  std::max(-searchSites, band.siteLo - layout.siteLo),
                  std::min(searchSites, band.siteHi - layout.siteHi),
                  1,
                  1};
      if (range.rowLo > range.rowHi || range.siteLo > range.siteHi) continue;
      range.rowStep = std::max(1, (range.rowHi - range.rowLo) / 16);
      range.siteStep = std::max(1, (range.siteHi - range.siteLo) / 40);
      ranges.push_back(range);
      for (int dr : gridValues(range.rowLo, range.rowHi, range.rowStep))
        for (int ds : gridValues(range.siteLo, range.siteHi, range.siteStep))
          consider(range.layout, dr, ds);
    }
  }
  // an anchored lane leaves its pins only when no aligned spot is legal
  auto misalignment = [&](const Candidate& c) {
    if (lane.anchor < 0) return 0;
    return std::abs(options[c.layout].rowsAxis ? c.shiftRow : c.shiftSite);
  };
  // at equal cost the origin nearest the start wins
  auto shift = [&](const Candidate& c) {
    return std::abs(c.shiftRow) * sites_.rowHeight() + std::abs(c.shiftSite) * sites_.siteWidth();
  };
  auto better = [&](const Candidate& a, const Candidate& b) {
    int ma = misalignment(a), mb = misalignment(b);
    if (ma != mb) return ma < mb;
    if (a.cost != b.cost) return a.cost < b.cost;
    if (shift(a) != shift(b)) return shift(a) < shift(b);
    if (a.layout != b.layout) return a.layout < b.layout;
    if (a.shiftRow != b.shiftRow) return a.shiftRow < b.shiftRow;
    return a.shiftSite < b.shiftSite;
  };
  std::sort(candidates.begin(), candidates.end(), better);
  std::vector<Candidate> coarse(candidates.begin(),
                                candidates.begin() + std::min<size_t>(candidates.size(), 6));
  for (const Candidate& best : coarse) {
    for (const Range& range : ranges) {
      if (range.layout != best.layout || best.shiftRow < range.rowLo ||
          best.shiftRow > range.rowHi || best.shiftSite < range.siteLo ||
          best.shiftSite > range.siteHi)
        continue;
      for (int dr = std::max(range.rowLo, best.shiftRow - range.rowStep + 1);
           dr <= std::min(range.rowHi, best.shiftRow + range.rowStep - 1); ++dr)
        for (int ds = std::max(range.siteLo, best.shiftSite - range.siteStep + 1);
             ds <= std::min(range.siteHi, best.shiftSite + range.siteStep - 1); ++ds)
          consider(range.layout, dr, ds);
    }
  }
  std::sort(candidates.begin(), candidates.end(), better);

  const size_t attempts = 4000;
  for (size_t c = 0; c < candidates.size() && c < attempts; ++c) {
    const Candidate& candidate = candidates[c];
    ArrayPlan array;
    if (!legalize(options[candidate.layout], candidate.shiftRow, candidate.shiftSite, array)) {
      failed.emplace(candidate.layout, candidate.shiftRow, candidate.shiftSite);
      continue;
    }
    array.datapath = lane.datapath;
    array.cost = candidate.cost / static_cast<double>(snapshot_.units);
    commit(array);
    result.placed = true;
    result.array = std::move(array);
    return true;
  }
  return false;
}

// A shared cell that no other datapath holds moves with the array, to the
// free site inside the box nearest the array cells on its nets, so that a
// partial-product gate or a private buffer stays beside the slices it feeds.
void Placer::adoptShared(int datapath, ArrayPlan& array) {
  const Snapshot& s = snapshot_;
  std::vector<Rect> boxes;
  for (const ArrayPart& part : array.parts) boxes.push_back(part.box);
  if (boxes.empty()) boxes.push_back(array.box);
  std::vector<int> shared = extraction_.datapaths[datapath].shared;
  std::sort(shared.begin(), shared.end(), [&](int a, int b) {
    return weight_[a] != weight_[b] ? weight_[a] > weight_[b] : a < b;
  });
  for (int inst : shared) {
    if (inst < 0 || owners_[inst] != 1 || arrayOf_[inst] >= 0) continue;
    const Inst& cell = s.insts[inst];
    if (cell.status != Status::Placed || !sites_.usable(cell.master) ||
        sites_.heightRows(cell.master) != 1)
      continue;
    double sumX = 0, sumY = 0;
    int count = 0;
    for (int net : instNets_[inst])
      for (const Term& term : s.nets[net].terms)
        if (term.inst >= 0 && term.inst != inst && arrayOf_[term.inst] == array.number) {
          sumX += static_cast<double>(centerX_[term.inst]);
          sumY += static_cast<double>(centerY_[term.inst]);
          ++count;
        }
    if (!count) continue;
    int width = sites_.widthSites(cell.master);
    int pad = paddingOf(inst, width);
    // no further than a few microns, where the wire would outweigh the move
    double best = 10.0 * static_cast<double>(s.units);
    int bestRow = -1, bestSite = -1;
    for (const Rect& box : boxes) {
      int rowLo = sites_.rowAt(box.y0);
      int rowHi = sites_.rowAt(box.y1 - 1);
      int siteLo = sites_.siteAt(box.x0);
      int siteHi = sites_.siteAt(box.x1 - 1) + 1;
      int targetRow = std::clamp(sites_.rowAt(static_cast<Coord>(sumY / count)), rowLo, rowHi);
      int targetSite = sites_.siteAt(static_cast<Coord>(sumX / count)) - width / 2;
      auto fits = [&](int row, int site) {
        if (site < siteLo || site + width + pad > siteHi) return false;
        for (int k = site; k < site + width + pad; ++k)
          if (sites_.state(row, k) != SiteState::Free || taken_[row][k] != 1) return false;
        return sites_.clearOfVias(cell.master, row, site,
                                  sites_.orientFor(cell.master, row, false));
      };
      for (int distance = 0; rowLo <= targetRow + distance || targetRow - distance >= rowLo;
           ++distance) {
        if (static_cast<double>(distance) * sites_.rowHeight() >= best) break;
        if (targetRow - distance < rowLo && targetRow + distance > rowHi) break;
        for (int row : {targetRow - distance, targetRow + distance}) {
          if (row < rowLo || row > rowHi || (distance == 0 && row != targetRow)) continue;
          double dy = static_cast<double>(distance) * sites_.rowHeight();
          for (int step = 0; step <= siteHi - siteLo; ++step) {
            double moved = dy + static_cast<double>(step) * sites_.siteWidth();
            if (moved >= best) break;
            for (int site : {targetSite + step, targetSite - step})
              if (fits(row, site) && moved < best) best = moved, bestRow = row, bestSite = site;
          }
        }
      }
    }
    if (bestRow < 0) continue;

    for (int k = bestSite; k < bestSite + width + pad; ++k) taken_[bestRow][k] = 2;
    array.runs.push_back({bestRow, bestSite, bestSite + width + pad});
    array.paddingSites += pad;
    PlacedCell placed{inst, sites_.siteX(bestSite), sites_.rowY(bestRow),
                      sites_.orientFor(cell.master, bestRow, false)};
    array.cells.push_back(placed);
    arrayOf_[inst] = array.number;
    const Master& master = s.masters[cell.master];
    centerX_[inst] = placed.x + master.width / 2;
    centerY_[inst] = placed.y + master.height / 2;
  }
}

// A free lane may find no legal origin near its cells, where the channels
// between macros are narrow, so the window doubles until it holds the whole
// core before the lane is left as no_fit. The wider window also brings the
// shapes of the bands that it reaches. Origins that failed in a smaller
// window are not tried again.
bool Placer::searchGrowing(const Lane& lane, const std::vector<std::vector<int>>& planWidth,
                           LaneResult& result) {
  std::vector<Layout> options;
  std::set<std::tuple<int, int, int>> failed;
  int searchRows = settings_.searchRows, searchSites = settings_.searchSites;
  for (;;) {
    std::vector<Layout> found = layouts(lane, planWidth, searchRows, searchSites);
    for (Layout& layout : compactLayouts(lane, searchRows, searchSites))
      found.push_back(std::move(layout));
    for (Layout& layout : found) {
      bool known = std::any_of(options.begin(), options.end(), [&](const Layout& other) {
        return other.compact == layout.compact && other.pitchNum == layout.pitchNum &&
               other.pitchDen == layout.pitchDen && other.dirX == layout.dirX &&
               other.dirY == layout.dirY;
      });
      if (!known) options.push_back(std::move(layout));
    }
    if (searchWindow(lane, options, searchRows, searchSites, false, failed, result)) return true;
    if (searchRows >= sites_.rowCount() && searchSites >= sites_.siteCount()) return false;
    searchRows = std::min(std::max(1, searchRows) * 2, sites_.rowCount());
    searchSites = std::min(std::max(1, searchSites) * 2, sites_.siteCount());
  }
}

// share of the free sites covered by movable cells in a box around the
// lane's centroid
double Placer::localDensity(const Lane& lane, int rows, int length) const {
  int rowMid = sites_.rowAt(static_cast<Coord>(lane.centroidY));
  int siteMid = sites_.siteAt(static_cast<Coord>(lane.centroidX));
  int rowLo = std::max(0, rowMid - rows / 2);
  int rowHi = std::min(sites_.rowCount() - 1, rowMid + rows / 2);
  int siteLo = std::max(0, siteMid - length / 2);
  int siteHi = std::min(sites_.siteCount(), siteMid + length / 2 + 1);
  if (rowLo > rowHi || siteLo >= siteHi) return 0.7;
  Coord x0 = sites_.siteX(siteLo), x1 = sites_.siteX(siteHi);
  double used = 0, free = 0;
  for (int row = rowLo; row <= rowHi; ++row) {
    for (int k = siteLo; k < siteHi; ++k)
      if (sites_.state(row, k) == SiteState::Free) free += 1;
    const auto& residents = residents_[row];
    auto it = std::lower_bound(residents.begin(), residents.end(), x0 - widestResident_,
                               [](const Resident& r, Coord value) { return r.x0 < value; });
    // a cell off the row grid lies in two rows and counts in the one that
    // holds its centre
    for (; it != residents.end() && it->x0 < x1; ++it) {
      const Inst& inst = snapshot_.insts[it->inst];
      int home = sites_.rowAt(inst.y + snapshot_.masters[inst.master].height / 2);
      if (it->x1 > x0 && home == row)
        used += static_cast<double>(std::min(it->x1, x1) - std::max(it->x0, x0));
    }
  }
  if (free <= 0) return 0.7;
  return used / static_cast<double>(sites_.siteWidth()) / free;
}

// Rows per bit in proportion to the slice's width, each bit's cells split
// into its rows by global-placement y and ordered along them by x, spread
// over the row length at the given density.
void Placer::buildCompact(const Lane& lane, int rows, double density, int dirY,
                          Layout& layout) const {
  int bits = static_cast<int>(lane.bits.size());
  std::vector<double> width(bits, 0);
  double total = 0;
  for (int b = 0; b < bits; ++b) {
    for (const LaneCell& cell : lane.bits[b]) width[b] += cell.width + cell.pad;
    total += width[b];
  }
  if (total <= 0 || rows < 1) return;

  std::vector<int> rowsOf(bits, 0);
  double length = std::ceil(total / (rows * density));
  for (int pass = 0; pass < 20; ++pass) {
    int sum = 0;
    for (int b = 0; b < bits; ++b) {
      if (width[b] <= 0) {
        rowsOf[b] = 0;
        continue;
      }
      rowsOf[b] = std::max({1, static_cast<int>(std::ceil(width[b] / length)),
                            static_cast<int>(std::lround(width[b] / (length * density)))});
      sum += rowsOf[b];
    }
    if (sum <= rows) break;
    length = std::ceil(length * sum / rows);
  }

  int used = 0;
  for (int b = 0; b < bits; ++b) used += rowsOf[b];
  int base = dirY > 0 ? 0 : used;
  for (int b = 0; b < bits; ++b) {
    if (rowsOf[b] == 0) continue;
    int first = dirY > 0 ? base : base - rowsOf[b];
    base += dirY > 0 ? rowsOf[b] : -rowsOf[b];

    std::vector<const LaneCell*> cells;
    for (const LaneCell& cell : lane.bits[b]) cells.push_back(&cell);
    std::stable_sort(cells.begin(), cells.end(), [&](const LaneCell* a, const LaneCell* c) {
      return centerY_[a->inst] < centerY_[c->inst];
    });
    std::vector<std::vector<const LaneCell*>> split(rowsOf[b]);
    double cum = 0;
    for (const LaneCell* cell : cells) {
      int r = std::min(rowsOf[b] - 1, static_cast<int>(cum * rowsOf[b] / width[b]));
      split[r].push_back(cell);
      cum += cell->width + cell->pad;
    }
    for (int r = 0; r < rowsOf[b]; ++r) {
      auto& row = split[r];
      std::stable_sort(row.begin(), row.end(), [&](const LaneCell* a, const LaneCell* c) {
        return centerX_[a->inst] < centerX_[c->inst];
      });
      double rowWidth = 0;
      for (const LaneCell* cell : row) rowWidth += cell->width + cell->pad;
      double scale = rowWidth > 0 ? std::max(1.0, length / rowWidth) : 1.0;
      double at = 0;
      for (const LaneCell* cell : row) {
        int site = static_cast<int>(std::floor(at * scale));
        layout.cells.push_back({cell->inst, cell->master, cell->width, cell->pad, first + r, site,
                                noFence, noFence});
        at += cell->width + cell->pad;
      }
    }
  }
  int gcd = std::max(1, std::gcd(used, std::max(1, bits)));
  layout.pitchNum = std::max(1, used / gcd);
  layout.pitchDen = std::max(1, bits / gcd);
}

// The lane's cells at their global-placement relative positions, compacted:
// rows taken in order of y with equal widths, and x scaled into the row
// length. A multiplier whose bits spread over its whole partial-product
// plane keeps its shape this way, where a bit grid would stretch it.
void Placer::buildCluster(const Lane& lane, int rows, double density, Layout& layout) const {
  std::vector<const LaneCell*> cells;
  double total = 0;
  Coord xLo = INT64_MAX, xHi = INT64_MIN;
  for (const auto& bit : lane.bits)
    for (const LaneCell& cell : bit) {
      cells.push_back(&cell);
      total += cell.width + cell.pad;
      xLo = std::min(xLo, centerX_[cell.inst]);
      xHi = std::max(xHi, centerX_[cell.inst]);
    }
  if (cells.empty() || rows < 1) return;
  double length = std::ceil(total / (rows * density));
  std::stable_sort(cells.begin(), cells.end(), [&](const LaneCell* a, const LaneCell* c) {
    return centerY_[a->inst] < centerY_[c->inst];
  });
  std::vector<std::vector<const LaneCell*>> split(rows);
  double cum = 0;
  for (const LaneCell* cell : cells) {
    int r = std::min(rows - 1, static_cast<int>(cum * rows / total));
    split[r].push_back(cell);
    cum += cell->width + cell->pad;
  }
  double span = std::max<double>(1, static_cast<double>(xHi - xLo));
  for (int r = 0; r < rows; ++r) {
    auto& row = split[r];
    std::stable_sort(row.begin(), row.end(), [&](const LaneCell* a, const LaneCell* c) {
      return centerX_[a->inst] < centerX_[c->inst];
    });
    std::vector<int> sites;
    int cursor = 0, used = 0;
    for (const LaneCell* cell : row) {
      double at = static_cast<double>(centerX_[cell->inst] - xLo) / span * (length - cell->width);
      int site = std::max(cursor, static_cast<int>(std::lround(at)));
      sites.push_back(site);
      cursor = site + cell->width + cell->pad;
      used += cell->width + cell->pad;
    }

    // cells pushed past the row length are pushed back from its end, so that
    // the box keeps the area that the density gives
    if (used <= length) {
      int limit = static_cast<int>(length);
      for (size_t i = row.size(); i-- > 0;) {
        sites[i] = std::min(sites[i], limit - row[i]->width - row[i]->pad);
        limit = sites[i];
      }
    }
    for (size_t i = 0; i < row.size(); ++i)
      layout.cells.push_back({row[i]->inst, row[i]->master, row[i]->width, row[i]->pad, r,
                              sites[i], noFence, noFence});
  }
  layout.pitchNum = rows;
  layout.pitchDen = std::max<int>(1, static_cast<int>(lane.bits.size()));
  int gcd = std::max(1, std::gcd(layout.pitchNum, layout.pitchDen));
  layout.pitchNum /= gcd;
  layout.pitchDen /= gcd;
}

// content-sized shapes: the squarest one at the local density, and one as
// tall as each band near the lane that is shorter than that
std::vector<Placer::Layout> Placer::compactLayouts(const Lane& lane, int searchRows,
                                                   int searchSites) const {
  std::vector<Layout> result;
  double total = 0;
  int bits = 0;
  for (const auto& cells : lane.bits) {
    if (!cells.empty()) ++bits;
    for (const LaneCell& cell : cells) total += cell.width + cell.pad;
  }
  if (total <= 0) return result;
  double aspect = static_cast<double>(sites_.siteWidth()) / static_cast<double>(sites_.rowHeight());
  auto square = [&](double density) {
    return std::max(1, static_cast<int>(std::lround(std::sqrt(total * aspect / density))));
  };
  int rows = square(0.7);
  double density = localDensity(lane, rows, static_cast<int>(total / rows / 0.7));
  density = std::clamp(density, 0.4, 0.9);
  rows = std::max(bits, square(density));

  std::set<int> heights{rows};
  int row = sites_.rowAt(static_cast<Coord>(lane.centroidY));
  int site = sites_.siteAt(static_cast<Coord>(lane.centroidX));
  for (const Band& band : sites_.bands()) {
    if (band.rowHi < row - searchRows || band.rowLo > row + searchRows ||
        band.siteHi < site - searchSites || band.siteLo > site + searchSites)
      continue;
    int height = band.rowHi - band.rowLo + 1;
    if (height < rows && height >= bits) heights.insert(height);
  }
  for (int height : heights) {
    for (int dirY : {1, -1}) {
      Layout layout;
      layout.compact = true;
      layout.dirX = 1;
      layout.dirY = dirY;
      buildCompact(lane, height, density, dirY, layout);
      finishLayout(lane, layout);
      if (!layout.cells.empty()) result.push_back(std::move(layout));
    }
    Layout cluster;
    cluster.compact = true;
    cluster.dirX = 1;
    cluster.dirY = 0;
    buildCluster(lane, height, density, cluster);
    finishLayout(lane, cluster);
    if (!cluster.cells.empty()) result.push_back(std::move(cluster));
  }
  return result;
}

std::vector<LaneResult> Placer::placeGroup(const std::vector<int>& lanes) {
  if (!settings_.gridArrays) return placeDerived(lanes);
  std::vector<Lane> prepared;
  for (int d : lanes) prepared.push_back(prepareLane(d));

  // one column plan for all lanes: the widest cell at each place
  size_t bits = 0;
  for (const Lane& lane : prepared) bits = std::max(bits, lane.bits.size());
  std::vector<std::vector<int>> planWidth(bits);
  for (const Lane& lane : prepared) {
    for (size_t b = 0; b < lane.bits.size(); ++b) {
      auto& widths = planWidth[b];
      if (widths.size() < lane.bits[b].size()) widths.resize(lane.bits[b].size(), 0);
      for (size_t j = 0; j < lane.bits[b].size(); ++j)
        widths[j] = std::max(widths[j], lane.bits[b][j].width + lane.bits[b][j].pad);
    }
  }

  std::vector<LaneResult> results;
  for (Lane& lane : prepared) {
    LaneResult result;
    result.datapath = lane.datapath;
    result.unplaceable = lane.unplaceable;
    if (lane.cellCount == 0) {
      results.push_back(std::move(result));
      continue;
    }
    ++laneStamp_;
    for (const auto& cells : lane.bits)
      for (const LaneCell& cell : cells) laneMark_[cell.inst] = laneStamp_;

    // An anchored lane first looks for a spot beside its pins. Where none is
    // legal, the lane is planned as a free array, sized to its contents at
    // the local density and started from its global-placement centroid.
    bool placed = false;
    if (lane.anchor >= 0) {
      std::vector<Layout> options =
          layouts(lane, planWidth, settings_.searchRows, settings_.searchSites);
      std::set<std::tuple<int, int, int>> failed;
      placed = searchWindow(lane, options, settings_.searchRows, settings_.searchSites, true,
                            failed, result);
    }
    if (!placed) {
      Lane free = lane;
      free.anchor = -1;
      free.rowsAxis = true;
      placed = searchGrowing(free, planWidth, result);
    }
    if (placed) {
      ArrayPlan& array = result.array;
      array.parts.push_back({array.band, array.box, 0, static_cast<int>(lane.bits.size()) - 1});
      adoptShared(lane.datapath, array);
    }
    results.push_back(std::move(result));
  }
  return results;
}

// Sites inside an array box between its cells count as free, so that the
// cells an array pushes out stay beside it rather than ring the box.
bool Placer::findSite(int inst, PlacedCell& placed) const {
  const Inst& cell = snapshot_.insts[inst];
  int master = cell.master;
  int width = sites_.widthSites(master);
  int height = sites_.heightRows(master);
  bool mirrored = cell.orient == Orient::FN || cell.orient == Orient::S;
  const Coord rowHeight = sites_.rowHeight();
  const Coord siteWidth = sites_.siteWidth();
  int startRow = std::clamp(sites_.rowAt(cell.y + rowHeight / 2), 0, sites_.rowCount() - 1);
  int startSite = sites_.siteAt(cell.x + siteWidth / 2);
  double best = std::numeric_limits<double>::infinity();
  bool found = false;

  auto freeAt = [&](int row, int site) {
    if (site < 0 || site + width > sites_.siteCount()) return false;
    for (int r = row; r < row + height; ++r)
      for (int k = site; k < site + width; ++k)
        if (sites_.state(r, k) != SiteState::Free || taken_[r][k] >= 2) return false;
    Orient orient = sites_.orientFor(master, row, mirrored);
    return sites_.clearOfVias(master, row, site, orient);
  };

  for (int distance = 0; distance < sites_.rowCount(); ++distance) {
    if (static_cast<double>(distance - 1) * rowHeight > best) break;
    for (int sign : {1, -1}) {
      if (distance == 0 && sign < 0) continue;
      int row = startRow + sign * distance;
      if (row < 0 || row + height > sites_.rowCount() || !sites_.row(row).present) continue;
      double dy = std::fabs(static_cast<double>(sites_.rowY(row) - cell.y));
      if (dy >= best) continue;
      for (int step = 0; step <= sites_.siteCount(); ++step) {
        double dx = static_cast<double>(step) * siteWidth;
        if (dx + dy - siteWidth >= best) break;
        for (int site : {startSite + step, startSite - step}) {
          if (step == 0 && site != startSite) continue;
          if (!freeAt(row, site)) continue;
          double moved = std::fabs(static_cast<double>(sites_.siteX(site) - cell.x)) + dy;
          if (moved < best) {
            best = moved;
            found = true;
            placed = {inst, sites_.siteX(site), sites_.rowY(row),
                      sites_.orientFor(master, row, mirrored)};
          }
        }
      }
    }
  }
  return found;
}

std::vector<PlacedCell> Placer::displace(const std::vector<const ArrayPlan*>& arrays) {
  const Snapshot& s = snapshot_;

  // movable cells whose global placement meets a cell or padding site
  std::vector<int> pushed;
  std::vector<bool> listed(s.insts.size(), false);
  for (const ArrayPlan* array : arrays) {
    for (const SiteRun& run : array->runs) {
      Coord x0 = sites_.siteX(run.siteLo), x1 = sites_.siteX(run.siteHi);
      const auto& residents = residents_[run.row];
      auto it = std::lower_bound(residents.begin(), residents.end(), x0 - widestResident_,
                                 [](const Resident& r, Coord value) { return r.x0 < value; });
      for (; it != residents.end() && it->x0 < x1; ++it) {
        if (it->x1 <= x0 || listed[it->inst] || arrayOf_[it->inst] >= 0) continue;
        listed[it->inst] = true;
        pushed.push_back(it->inst);
      }
    }
  }
  // the most critical cells take the nearest sites
  std::sort(pushed.begin(), pushed.end(), [&](int a, int b) {
    const Inst& x = s.insts[a];
    const Inst& y = s.insts[b];
    if (weight_[a] != weight_[b]) return weight_[a] > weight_[b];
    if (x.y != y.y) return x.y < y.y;
    if (x.x != y.x) return x.x < y.x;
    return x.name < y.name;
  });

  std::vector<PlacedCell> result;
  for (int inst : pushed) {
    if (displacedAt_[inst] >= 0) {
      result.push_back(placedDisplaced_[displacedAt_[inst]]);
      continue;
    }
    PlacedCell placed;
    if (!findSite(inst, placed))
      throw Error(7, "no free legal site for displaced cell " + s.insts[inst].name);
    int row = sites_.rowAt(placed.y);
    int site = sites_.siteAt(placed.x);
    for (int r = row; r < row + sites_.heightRows(s.insts[inst].master); ++r)
      for (int k = site; k < site + sites_.widthSites(s.insts[inst].master); ++k)
        taken_[r][k] = 3;
    displacedAt_[inst] = static_cast<int>(placedDisplaced_.size());
    placedDisplaced_.push_back(placed);
    result.push_back(placed);
  }
  return result;
}

void Placer::beginTrial() {
  if (trialOpen_) throw Error(7, "a trial is already open");
  saved_.taken = taken_;
  saved_.arrayOf = arrayOf_;
  saved_.centerX = centerX_;
  saved_.centerY = centerY_;
  saved_.boxes = boxes_.size();
  saved_.displacedAt = displacedAt_;
  saved_.placedDisplaced = placedDisplaced_.size();
  trialOpen_ = true;
}

void Placer::keepTrial() {
  if (!trialOpen_) throw Error(7, "no trial is open");
  saved_ = Saved();
  trialOpen_ = false;
}

// array numbers are not given back, so that every array of a session has its
// own number
void Placer::undoTrial() {
  if (!trialOpen_) throw Error(7, "no trial is open");
  taken_ = std::move(saved_.taken);
  arrayOf_ = std::move(saved_.arrayOf);
  centerX_ = std::move(saved_.centerX);
  centerY_ = std::move(saved_.centerY);
  boxes_.resize(saved_.boxes);
  displacedAt_ = std::move(saved_.displacedAt);
  placedDisplaced_.resize(saved_.placedDisplaced);
  saved_ = Saved();
  trialOpen_ = false;
}

}  // namespace sdp
