#include <algorithm>
#include <climits>
#include <cmath>
#include <limits>
#include <map>
#include <numeric>
#include <set>

#include "derive.h"
#include "error.h"
#include "place.h"

namespace sdp {

namespace {

constexpr int widenings = 4;
constexpr int longestSpan = 64;
constexpr int spanTries = 4;
constexpr int refinements = 3;
constexpr long long maxSubTracks = 1024;

Coord gapTo(Coord value, Coord lo, Coord hi) {
  return value < lo ? lo - value : value > hi ? value - hi : 0;
}

bool symmetricY(const Master& master) {
  return master.symmetry.find('Y') != std::string::npos;
}

}  // namespace

std::vector<Placer::Track> Placer::formTracks(const Lane& lane, int widen, bool descending,
                                              const Shape& shape) const {
  const Snapshot& s = snapshot_;

  // footprint of the slice cells at global placement, with the pins of an
  // anchored lane
  Coord x0 = INT64_MAX, y0 = INT64_MAX, x1 = INT64_MIN, y1 = INT64_MIN;
  for (const auto& cells : lane.bits)
    for (const LaneCell& cell : cells) {
      Rect box = placedBox(s.insts[cell.inst], s.masters[cell.master]);
      x0 = std::min(x0, box.x0), y0 = std::min(y0, box.y0);
      x1 = std::max(x1, box.x1), y1 = std::max(y1, box.y1);
    }
  if (lane.anchor >= 0) {
    for (double pin : lane.pin) {
      if (std::isnan(pin)) continue;
      Coord along = static_cast<Coord>(pin);
      Coord px = lane.rowsAxis ? lane.edgeCoord : along;
      Coord py = lane.rowsAxis ? along : lane.edgeCoord;
      x0 = std::min(x0, px), y0 = std::min(y0, py);
      x1 = std::max(x1, px + 1), y1 = std::max(y1, py + 1);
    }
  }
  if (x0 > x1) return {};
  int alongMargin = settings_.trackMargin;

  // an anchored lane reaches into the channel beside its pins, twice as deep
  // as its widest slice to leave room for masked sites, since its cells may
  // all lie on the macro's other side
  if (lane.anchor >= 0) {
    int widest = 0, most = 0;
    for (const auto& cells : lane.bits) {
      int need = 0;
      for (const LaneCell& cell : cells) need += cell.width + cell.pad;
      widest = std::max(widest, need);
      most = std::max(most, static_cast<int>(cells.size()));
    }
    // the outermost slices must be able to centre on their own pins
    if (!lane.rowsAxis) alongMargin = std::max(alongMargin, (widest + 1) / 2);
    double pinLo = INFINITY, pinHi = -INFINITY;
    for (double pin : lane.pin)
      if (!std::isnan(pin)) pinLo = std::min(pinLo, pin), pinHi = std::max(pinHi, pin);
    if (pinLo <= pinHi) {
      bool up = lane.edge == 'R' || lane.edge == 'T';
      Coord near = lane.edgeCoord;
      bool found = false;
      for (const Band& band : sites_.bands()) {
        Coord lo, hi, across0, across1;
        if (lane.rowsAxis) {
          lo = sites_.siteX(band.siteLo), hi = sites_.siteX(band.siteHi);
          across0 = sites_.rowY(band.rowLo), across1 = sites_.rowY(band.rowHi) + sites_.rowHeight();
        } else {
          lo = sites_.rowY(band.rowLo), hi = sites_.rowY(band.rowHi) + sites_.rowHeight();
          across0 = sites_.siteX(band.siteLo), across1 = sites_.siteX(band.siteHi);
        }
        if (across1 <= pinLo || across0 > pinHi) continue;
        if (up && lo >= lane.edgeCoord && (!found || lo < near)) near = lo, found = true;
        if (!up && hi <= lane.edgeCoord && (!found || hi > near)) near = hi, found = true;
      }
      Coord depth = 2 * (lane.rowsAxis ? widest * sites_.siteWidth()
                                       : most * std::max(1, shape.tiers) * sites_.rowHeight());
      if (lane.edge == 'R') x1 = std::max(x1, near + depth);
      if (lane.edge == 'L') x0 = std::min(x0, near - depth);
      if (lane.edge == 'T') y1 = std::max(y1, near + depth);
      if (lane.edge == 'B') y0 = std::min(y0, near - depth);
    }
  }

  for (int step = 0; step < widen; ++step) {
    Coord halfX = std::max<Coord>((x1 - x0) / 2, sites_.siteWidth());
    Coord halfY = std::max<Coord>((y1 - y0) / 2, sites_.rowHeight());
    x0 -= halfX, x1 += halfX;
    y0 -= halfY, y1 += halfY;
  }
  int rowLo = sites_.rowAt(y0), rowHi = sites_.rowAt(y1 - 1);
  int siteLo = sites_.siteAt(x0), siteHi = sites_.siteAt(x1 - 1) + 1;
  if (lane.rowsAxis) {
    rowLo -= settings_.trackMargin, rowHi += settings_.trackMargin;
  } else {
    siteLo -= alongMargin, siteHi += alongMargin;
  }

  std::vector<const Band*> bands;
  for (const Band& band : sites_.bands())
    if (band.rowLo <= rowHi && band.rowHi >= rowLo && band.siteLo < siteHi && band.siteHi > siteLo)
      bands.push_back(&band);
  if (!lane.rowsAxis)
    std::sort(bands.begin(), bands.end(), [](const Band* a, const Band* b) {
      if (a->siteLo != b->siteLo) return a->siteLo < b->siteLo;
      return a->rowLo < b->rowLo;
    });

  std::vector<Track> tracks;
  if (shape.stripRows > 0) {
    // sub-tracks small enough that the widest slice takes at most half the
    // longest span, and few enough to keep the assignment quick
    const int h = shape.stripRows;
    long long area = 0;
    for (const Band* band : bands) {
      int rows = std::min(band->rowHi, rowHi) - std::max(band->rowLo, rowLo) + 1;
      int width = std::min(band->siteHi, siteHi) - std::max(band->siteLo, siteLo);
      if (rows > 0 && width > 0) area += static_cast<long long>((rows + h - 1) / h) * width;
    }
    int width = static_cast<int>(std::max<long long>(1, (area + maxSubTracks - 1) / maxSubTracks));
    width = std::max(width, (shape.widest + h * longestSpan / 2 - 1) / (h * longestSpan / 2));

    if (descending) std::reverse(bands.begin(), bands.end());
    for (const Band* band : bands) {
      int r0 = std::max(band->rowLo, rowLo), r1 = std::min(band->rowHi, rowHi);
      int k0 = std::max(band->siteLo, siteLo), k1 = std::min(band->siteHi, siteHi);
      if (r0 > r1 || k0 >= k1) continue;
      for (int strip = 0; strip * h <= r1 - r0; ++strip) {
        int lo = descending ? std::max(r0, r1 - (strip + 1) * h + 1) : r0 + strip * h;
        int hi = descending ? r1 - strip * h : std::min(r1, r0 + (strip + 1) * h - 1);
        std::vector<Track> row;
        for (int k = k0; k < k1; k += width) {
          Track track{band->id, lo, hi, k, std::min(k + width, k1), 0};
          for (int r = lo; r <= hi; ++r)
            for (int q = track.siteLo; q < track.siteHi; ++q) track.usable += usableSite(r, q);
          if (track.usable) row.push_back(track);
        }
        if (shape.leftFirst == (strip % 2 == 1)) std::reverse(row.begin(), row.end());
        tracks.insert(tracks.end(), row.begin(), row.end());
      }
    }
    return tracks;
  }

  for (const Band* band : bands) {
    int r0 = std::max(band->rowLo, rowLo), r1 = std::min(band->rowHi, rowHi);
    int k0 = std::max(band->siteLo, siteLo), k1 = std::min(band->siteHi, siteHi);
    if (lane.rowsAxis) {
      for (int r = r0; r <= r1; ++r) {
        Track track{band->id, r, r, k0, k1, 0};
        for (int k = k0; k < k1; ++k) track.usable += usableSite(r, k);
        if (track.usable) tracks.push_back(track);
      }
    } else {
      // tier 0 nearest the pins, the rows left over in the furthest tier
      if (shape.tiers > 1) {
        int height = (r1 - r0 + 1) / shape.tiers;
        if (height == 0) continue;
        bool above = sites_.rowY(r0) + sites_.rowY(r1) + sites_.rowHeight() >= 2 * lane.edgeCoord;
        bool last = shape.tier == shape.tiers - 1;
        if (above) {
          r0 += shape.tier * height;
          if (!last) r1 = r0 + height - 1;
        } else {
          r1 -= shape.tier * height;
          if (!last) r0 = r1 - height + 1;
        }
      }
      for (int k = k0; k < k1; ++k) {
        Track track{band->id, r0, r1, k, k + 1, 0};
        for (int r = r0; r <= r1; ++r) track.usable += usableSite(r, k);
        if (track.usable) tracks.push_back(track);
      }
    }
  }
  if (descending) std::reverse(tracks.begin(), tracks.end());
  return tracks;
}

// the rows of a slice on count tracks from first, lowest row first, each
// the span of its tracks' sites in that row
std::vector<Placer::Segment> Placer::segmentsOf(const std::vector<Track>& tracks, int first,
                                                int count) const {
  std::map<int, std::pair<int, int>> rows;
  for (int j = first; j < first + count; ++j)
    for (int r = tracks[j].row; r <= tracks[j].rowHi; ++r) {
      auto found = rows.find(r);
      if (found == rows.end()) {
        rows[r] = {tracks[j].siteLo, tracks[j].siteHi};
      } else {
        found->second.first = std::min(found->second.first, tracks[j].siteLo);
        found->second.second = std::max(found->second.second, tracks[j].siteHi);
      }
    }
  std::vector<Segment> segments;
  for (const auto& [row, sites] : rows) {
    Segment segment{row, sites.first, sites.second, 0};
    for (int k = sites.first; k < sites.second; ++k) segment.usable += usableSite(row, k);
    segments.push_back(segment);
  }
  return segments;
}

// first start at or after `from` where the cell and its padding fit, or -1
int Placer::fitFrom(const Segment& segment, const LaneCell& cell, int from, Orient orient,
                    int* padEnd) const {
  int k = std::max(from, segment.siteLo);
  while (k + cell.width <= segment.siteHi) {
    int blocked = -1;
    for (int j = k; j < k + cell.width; ++j)
      if (!usableSite(segment.row, j)) blocked = j;
    if (blocked >= 0) {
      k = blocked + 1;
      continue;
    }
    if (!sites_.clearOfVias(cell.master, segment.row, k, orient)) {
      ++k;
      continue;
    }
    int end = paddingEnd(segment.row, k + cell.width, cell.pad, segment.siteHi);
    if (end < 0) {
      ++k;
      continue;
    }
    *padEnd = end;
    return k;
  }
  return -1;
}

// end of `pad` free sites from `from`, past masked sites but never past a
// held one, or -1
int Placer::paddingEnd(int row, int from, int pad, int limit) const {
  int p = from;
  for (int got = 0; got < pad; ++p) {
    if (p >= limit || sites_.state(row, p) == SiteState::Outside || taken_[row][p] >= 2)
      return -1;
    got += sites_.state(row, p) == SiteState::Free;
  }
  return p;
}

// Cells come in global-placement y order and are shared among the segments
// in proportion to their usable sites. Within a segment they keep their x
// order, each as near its own x as leaves room for the cells after it.
bool Placer::fitSlice(const std::vector<LaneCell>& cells, const std::vector<Segment>& segments,
                      const std::vector<Coord>* targetX, bool mirrored, SliceFit* fit) const {
  const Snapshot& s = snapshot_;
  bool place = fit != nullptr;
  if (cells.empty()) return true;
  if (segments.empty()) return false;
  std::vector<double> capacity(segments.size(), 0);
  double totalCapacity = 0;
  for (size_t j = 0; j < segments.size(); ++j) {
    capacity[j] = segments[j].usable;
    totalCapacity += capacity[j];
  }
  if (totalCapacity <= 0) return false;
  double total = 0;
  for (const LaneCell& cell : cells) total += cell.width + cell.pad;

  std::vector<std::vector<const LaneCell*>> share(segments.size());
  double before = 0, capacityBefore = 0;
  size_t j = 0;
  for (const LaneCell& cell : cells) {
    double width = cell.width + cell.pad;
    double middle = before + width / 2;
    while (j + 1 < segments.size() &&
           middle > total * (capacityBefore + capacity[j]) / totalCapacity) {
      capacityBefore += capacity[j];
      ++j;
    }
    share[j].push_back(&cell);
    before += width;
  }

  SliceFit out;
  auto placeShares = [&](std::vector<std::vector<const LaneCell*>>& share) {
    out = SliceFit();
    for (size_t g = 0; g < segments.size(); ++g) {
      const Segment& segment = segments[g];
      auto& list = share[g];
      const std::vector<Coord>& wanted = targetX ? *targetX : centerX_;
      std::sort(list.begin(), list.end(), [&](const LaneCell* a, const LaneCell* b) {
        if (wanted[a->inst] != wanted[b->inst]) return wanted[a->inst] < wanted[b->inst];
        if (a->stage != b->stage) return a->stage < b->stage;
        return s.insts[a->inst].name < s.insts[b->inst].name;
      });
      size_t n = list.size();
      std::vector<Orient> orient(n);
      std::vector<int> at(n), end(n);
      int cursor = segment.siteLo;
      for (size_t i = 0; i < n; ++i) {
        orient[i] = sites_.orientFor(list[i]->master, segment.row, mirrored);
        at[i] = fitFrom(segment, *list[i], cursor, orient[i], &end[i]);
        if (at[i] < 0) return false;
        cursor = end[i];
      }
      if (!place) continue;

      // latest start of each cell that leaves room for the rest
      std::vector<int> latest(at);
      int limit = segment.siteHi;
      for (size_t i = n; i-- > 0;) {
        const LaneCell& cell = *list[i];
        for (int k = limit - cell.width; k >= at[i]; --k) {
          bool open = true;
          for (int q = k; q < k + cell.width && open; ++q) open = usableSite(segment.row, q);
          if (!open || !sites_.clearOfVias(cell.master, segment.row, k, orient[i])) continue;
          if (paddingEnd(segment.row, k + cell.width, cell.pad, limit) < 0) continue;
          latest[i] = k;
          break;
        }
        limit = latest[i];
      }
      std::vector<int> chosen(n), chosenEnd(n);
      bool near = true;
      cursor = segment.siteLo;
      for (size_t i = 0; i < n && near; ++i) {
        const LaneCell& cell = *list[i];
        int target = sites_.siteAt(wanted[cell.inst] - s.masters[cell.master].width / 2 +
                                   sites_.siteWidth() / 2);
        int from = std::max(cursor, std::min(target, latest[i]));
        chosen[i] = fitFrom(segment, cell, from, orient[i], &chosenEnd[i]);
        near = chosen[i] >= 0 && chosen[i] <= latest[i];
        cursor = chosenEnd[i];
      }
      if (!near) chosen = at, chosenEnd = end;
      for (size_t i = 0; i < n; ++i) {
        const LaneCell& cell = *list[i];
        out.cells.push_back(
            {cell.inst, sites_.siteX(chosen[i]), sites_.rowY(segment.row), orient[i]});
        // masked sites inside the padding belong to no run
        int from = chosen[i];
        for (int k = chosen[i]; k <= chosenEnd[i]; ++k) {
          if (k < chosenEnd[i] && sites_.state(segment.row, k) == SiteState::Free) continue;
          if (k > from) out.runs.push_back({segment.row, from, k});
          from = k + 1;
        }
        out.padding += cell.pad;
      }
    }
    return true;
  };
  if (!placeShares(share)) {
    // chunky cells can overrun a proportional share of a short row, so
    // each row in turn takes the cells in y order while its sites last
    for (auto& list : share) list.clear();
    double used = 0;
    j = 0;
    for (const LaneCell& cell : cells) {
      double width = cell.width + cell.pad;
      while (j + 1 < segments.size() && used + width > capacity[j]) ++j, used = 0;
      share[j].push_back(&cell);
      used += width;
    }
    if (!placeShares(share)) return false;
  }
  if (place) {
    out.segments = segments;
    *fit = std::move(out);
  }
  return true;
}

// for each lane cell, the median over its nets of the middle of the other
// pins in x, with the lane's cells where they are placed
std::vector<Coord> Placer::netTargets(const std::vector<LaneCell>& cells,
                                      const std::vector<PlacedCell>& placed) const {
  const Snapshot& s = snapshot_;
  std::vector<Coord> target = centerX_;
  std::map<int, Coord> at;
  for (const PlacedCell& cell : placed)
    at[cell.inst] = cell.x + s.masters[s.insts[cell.inst].master].width / 2;
  std::vector<Coord> middles;
  for (const LaneCell& cell : cells) {
    middles.clear();
    for (int n : instNets_[cell.inst]) {
      Coord x0 = INT64_MAX, x1 = INT64_MIN;
      for (const Term& term : s.nets[n].terms) {
        if (term.inst == cell.inst) continue;
        Coord x, y;
        if (!termPoint(term, x, y)) continue;
        auto found = term.inst >= 0 ? at.find(term.inst) : at.end();
        if (found != at.end()) x = found->second;
        x0 = std::min(x0, x), x1 = std::max(x1, x);
      }
      if (x0 <= x1) middles.push_back((x0 + x1) / 2);
    }
    if (middles.empty()) continue;
    std::nth_element(middles.begin(), middles.begin() + middles.size() / 2, middles.end());
    target[cell.inst] = middles[middles.size() / 2];
  }
  return target;
}

// weighted half-perimeter wire of the nets of the cells, on their array
// sites and at global placement, in um
void Placer::laneWire(const std::vector<PlacedCell>& cells, double& derived,
                      double& global) const {
  const Snapshot& s = snapshot_;
  std::map<int, std::pair<Coord, Coord>> moved;
  std::set<int> nets;
  for (const PlacedCell& cell : cells) {
    const Master& master = s.masters[s.insts[cell.inst].master];
    moved[cell.inst] = {cell.x + master.width / 2, cell.y + master.height / 2};
    for (int net : instNets_[cell.inst]) nets.insert(net);
  }
  derived = global = 0;
  for (int n : nets) {
    double weight = 1;
    Coord gx0 = INT64_MAX, gx1 = INT64_MIN, gy0 = INT64_MAX, gy1 = INT64_MIN;
    Coord dx0 = INT64_MAX, dx1 = INT64_MIN, dy0 = INT64_MAX, dy1 = INT64_MIN;
    for (const Term& term : s.nets[n].terms) {
      Coord x, y;
      if (!termPoint(term, x, y)) continue;
      gx0 = std::min(gx0, x), gx1 = std::max(gx1, x);
      gy0 = std::min(gy0, y), gy1 = std::max(gy1, y);
      auto found = term.inst >= 0 ? moved.find(term.inst) : moved.end();
      if (found != moved.end()) {
        weight = std::max(weight, weight_[term.inst]);
        x = found->second.first, y = found->second.second;
      }
      dx0 = std::min(dx0, x), dx1 = std::max(dx1, x);
      dy0 = std::min(dy0, y), dy1 = std::max(dy1, y);
    }
    if (gx1 < gx0) continue;
    global += weight * static_cast<double>(gx1 - gx0 + gy1 - gy0);
    derived += weight * static_cast<double>(dx1 - dx0 + dy1 - dy0);
  }
  derived /= static_cast<double>(s.units);
  global /= static_cast<double>(s.units);
}

// With an image, every slice goes on the mirror images of the other lane's
// tracks; otherwise the slices are assigned to this lane's own tracks.
bool Placer::deriveLane(const Lane& lane, const std::vector<std::vector<Track>>* image,
                        bool mirrored, LaneResult& result,
                        std::vector<std::vector<Track>>& sliceTracks) {
  const Snapshot& s = snapshot_;
  const double inf = std::numeric_limits<double>::infinity();
  int bits = static_cast<int>(lane.bits.size());
  const Coord rowHeight = sites_.rowHeight(), siteWidth = sites_.siteWidth();

  // slice cells in global-placement y order
  std::vector<std::vector<LaneCell>> slices = lane.bits;
  std::vector<double> need(bits, 0), weight(bits, 0);
  for (int b = 0; b < bits; ++b) {
    std::sort(slices[b].begin(), slices[b].end(), [&](const LaneCell& a, const LaneCell& c) {
      if (centerY_[a.inst] != centerY_[c.inst]) return centerY_[a.inst] < centerY_[c.inst];
      if (centerX_[a.inst] != centerX_[c.inst]) return centerX_[a.inst] < centerX_[c.inst];
      return s.insts[a.inst].name < s.insts[c.inst].name;
    });
    for (const LaneCell& cell : slices[b]) {
      need[b] += cell.width + cell.pad;
      weight[b] += weight_[cell.inst];
    }
  }

  // to the centre line of a track one row high or one site wide, else to its
  // outline
  auto distance = [&](Coord x, Coord y, const Track& track) -> Coord {
    Coord x0 = sites_.siteX(track.siteLo), x1 = sites_.siteX(track.siteHi);
    Coord y0 = sites_.rowY(track.row), y1 = sites_.rowY(track.rowHi) + rowHeight;
    if (track.siteHi - track.siteLo == 1) x0 = x1 = x0 + siteWidth / 2;
    if (track.rowHi == track.row) y0 = y1 = y0 + rowHeight / 2;
    return gapTo(x, x0, x1) + gapTo(y, y0, y1);
  };
  // A slice whose nearest track lies a whole track or more from its pin across
  // the bit axis pays more than any cell can gain anywhere in the die, so
  // pin alignment wins wherever a channel has room.
  const Coord unit = lane.rowsAxis ? rowHeight : siteWidth;
  const double reach = static_cast<double>((s.die.x1 - s.die.x0) + (s.die.y1 - s.die.y0));
  auto across = [&](Coord x, Coord y, const Track& track) -> Coord {
    if (lane.rowsAxis)
      return gapTo(y, sites_.rowY(track.row) + rowHeight / 2,
                   sites_.rowY(track.row) + rowHeight / 2) / unit;
    return gapTo(x, sites_.siteX(track.siteLo) + siteWidth / 2,
                 sites_.siteX(track.siteLo) + siteWidth / 2) / unit;
  };
  auto sliceCost = [&](int b, const Track* first, int count, bool aligned) {
    double cost = 0;
    for (const LaneCell& cell : slices[b]) {
      Coord nearest = INT64_MAX;
      for (int j = 0; j < count; ++j)
        nearest = std::min(nearest, distance(centerX_[cell.inst], centerY_[cell.inst], first[j]));
      cost += weight_[cell.inst] * static_cast<double>(nearest);
    }
    if (lane.anchor >= 0 && b < static_cast<int>(lane.pin.size()) && !std::isnan(lane.pin[b])) {
      Coord along = static_cast<Coord>(lane.pin[b]);
      Coord px = lane.rowsAxis ? lane.edgeCoord : along;
      Coord py = lane.rowsAxis ? along : lane.edgeCoord;
      Coord nearest = INT64_MAX, tracksAway = INT64_MAX;
      Coord x0 = INT64_MAX, x1 = INT64_MIN;
      for (int j = 0; j < count; ++j) {
        nearest = std::min(nearest, distance(px, py, first[j]));
        tracksAway = std::min(tracksAway, across(px, py, first[j]));
        x0 = std::min(x0, sites_.siteX(first[j].siteLo));
        x1 = std::max(x1, sites_.siteX(first[j].siteHi));
      }

      // along the row the middle of the span keeps within half a pitch of
      // the pin, so that a wide cell and its padding stay over their pin
      if (!lane.rowsAxis && count > 0) {
        double excess = std::fabs(static_cast<double>(px) - 0.5 * static_cast<double>(x0 + x1)) -
                        lane.pinPitch / 2;
        tracksAway = excess > 1e-6 ? static_cast<Coord>(std::ceil(excess / siteWidth - 1e-9)) : 0;
      }
      cost += 2 * weight[b] * static_cast<double>(nearest);
      if (aligned) cost += 2 * weight[b] * reach * static_cast<double>(tracksAway);
    }
    return cost;
  };

  // cells along their tracks towards the pins that they drive and read
  std::vector<LaneCell> all;
  for (const auto& cells : slices) all.insert(all.end(), cells.begin(), cells.end());
  auto refine = [&](std::vector<SliceFit>& fits) {
    for (int pass = 0; pass < refinements; ++pass) {
      std::vector<PlacedCell> placed;
      for (const SliceFit& fit : fits)
        placed.insert(placed.end(), fit.cells.begin(), fit.cells.end());
      std::vector<Coord> target = netTargets(all, placed);
      std::vector<SliceFit> refined(bits);
      bool fitted = true;
      for (int b = 0; b < bits && fitted; ++b)
        fitted = fitSlice(slices[b], fits[b].segments, &target, mirrored, &refined[b]);
      if (!fitted) break;
      for (int b = 0; b < bits; ++b) refined[b].segments = fits[b].segments;
      fits.swap(refined);
    }
  };

  // the array and its parts, a part per run of slices in one band
  auto build = [&](const std::vector<SliceFit>& fits,
                   const std::vector<std::vector<Track>>& chosen, double total, bool strips) {
    ArrayPlan array;
    array.datapath = lane.datapath;
    array.rowsAxis = lane.rowsAxis && !strips;
    array.mirrorY = image && mirrored;
    array.mirrorX = image && !mirrored;
    array.cost = total / static_cast<double>(s.units);
    int taken = 0;
    for (int b = 0; b < bits; ++b) {
      for (const Track& track : chosen[b]) taken += strips ? track.siteHi - track.siteLo : 1;
      int band = chosen[b].front().band;
      if (array.parts.empty() || array.parts.back().band != band) {
        ArrayPart part;
        part.band = band;
        part.box = {INT64_MAX, INT64_MAX, INT64_MIN, INT64_MIN};
        part.bitLo = b;
        array.parts.push_back(part);
      }
      ArrayPart& part = array.parts.back();
      part.bitHi = b;
      auto extend = [&](int row, int siteLo, int siteHi) {
        part.box.x0 = std::min(part.box.x0, sites_.siteX(siteLo));
        part.box.x1 = std::max(part.box.x1, sites_.siteX(siteHi));
        part.box.y0 = std::min(part.box.y0, sites_.rowY(row));
        part.box.y1 = std::max(part.box.y1, sites_.rowY(row) + rowHeight);
      };
      if (fits[b].runs.empty()) {
        for (const Track& track : chosen[b]) {
          extend(track.row, track.siteLo, track.siteHi);
          extend(track.rowHi, track.siteLo, track.siteHi);
        }
      }
      for (const SiteRun& run : fits[b].runs) extend(run.row, run.siteLo, run.siteHi);
      for (const PlacedCell& cell : fits[b].cells) array.cells.push_back(cell);
      for (const SiteRun& run : fits[b].runs) array.runs.push_back(run);
      array.paddingSites += fits[b].padding;
    }
    array.band = array.parts.front().band;
    array.box = array.parts.front().box;
    for (const ArrayPart& part : array.parts) {
      array.box.x0 = std::min(array.box.x0, part.box.x0);
      array.box.y0 = std::min(array.box.y0, part.box.y0);
      array.box.x1 = std::max(array.box.x1, part.box.x1);
      array.box.y1 = std::max(array.box.y1, part.box.y1);
    }
    int divisor = std::gcd(taken, std::max(bits, 1));
    array.pitchNum = taken / std::max(divisor, 1);
    array.pitchDen = std::max(bits, 1) / std::max(divisor, 1);
    return array;
  };

  if (image) {
    if (static_cast<int>(image->size()) != bits) return false;
    std::vector<SliceFit> fits(bits);
    double total = 0;
    for (int b = 0; b < bits; ++b) {
      const std::vector<Track>& tracks = (*image)[b];
      if (tracks.empty()) return false;
      for (const LaneCell& cell : slices[b])
        if (mirrored && !symmetricY(s.masters[cell.master])) return false;
      if (!fitSlice(slices[b], segmentsOf(tracks, 0, static_cast<int>(tracks.size())), nullptr,
                    mirrored, &fits[b]))
        return false;
      total += sliceCost(b, tracks.data(), static_cast<int>(tracks.size()), false);
    }
    refine(fits);
    sliceTracks = *image;
    result.array = build(fits, sliceTracks, total, false);
    return true;
  }

  // the direction of the bits: the anchor's, else the slices' own trend
  bool descending = lane.descending;
  Coord footLo = INT64_MAX, footHi = INT64_MIN;
  if (lane.anchor < 0) {
    double sumB = 0, sumC = 0, sumBC = 0, count = 0;
    for (int b = 0; b < bits; ++b)
      for (const LaneCell& cell : slices[b]) {
        double c = static_cast<double>(lane.rowsAxis ? centerY_[cell.inst] : centerX_[cell.inst]);
        sumB += b, sumC += c, sumBC += b * c, count += 1;
        footLo = std::min(footLo, centerY_[cell.inst]);
        footHi = std::max(footHi, centerY_[cell.inst]);
      }
    descending = count > 0 && count * sumBC - sumB * sumC < 0;
  }

  // Whole tracks, and where their wire is too long for a free lane with bits
  // up the rows, strips of one row, a quarter, half and all of its
  // footprint's rows, each starting on either side; the one with the least
  // weighted wire is kept.
  std::vector<Shape> shapes(1);
  if (lane.anchor < 0 && lane.rowsAxis && footLo <= footHi) {
    int widest = static_cast<int>(*std::max_element(need.begin(), need.end()));
    int rows = sites_.rowAt(footHi) - sites_.rowAt(footLo) + 1;
    std::vector<int> heights;
    for (int h : {1, (rows + 3) / 4, (rows + 1) / 2, rows})
      if (h >= 1 && std::find(heights.begin(), heights.end(), h) == heights.end())
        heights.push_back(h);
    for (int h : heights)
      for (bool leftFirst : {true, false}) shapes.push_back({h, leftFirst, widest});
  }

  // a cell wider with its padding than the pin pitch staggers the slices
  // over tiers of rows
  if (lane.anchor >= 0 && !lane.rowsAxis && settings_.sliceTiers && lane.pinPitch > 0) {
    int widestCell = 0;
    for (const auto& cells : slices)
      for (const LaneCell& cell : cells) widestCell = std::max(widestCell, cell.width + cell.pad);
    double pitch = lane.pinPitch / static_cast<double>(siteWidth);
    shapes[0].tiers = std::max(1, static_cast<int>(std::ceil(widestCell / pitch - 1e-9)));
  }

  bool found = false;
  double bestWire = inf, bestGlobal = 0;
  for (const Shape& shape : shapes) {
    if (found && shape.stripRows > 0 &&
        (bestWire <= (1 + settings_.wireShare) * bestGlobal && (bestGlobal > 0 || bestWire <= 0)))
      break;
    std::vector<Track> tracks;
    OrderedAssignment best;
    std::vector<std::vector<int>> spans;
    std::vector<std::vector<double>> costs;
    std::vector<std::vector<Track>> chosen;
    bool feasible = false;
    int widest = shape.stripRows > 0 ? 0 : widenings;
    for (int widen = 0; widen <= widest && !feasible; ++widen) {
      tracks = formTracks(lane, widen, descending, shape);

      // a strip holds a slice on no fewer sites along the row than its
      // widest cell or its padded width over the strip's rows
      if (shape.stripRows > 0) {
        long long along = 0, wanted = 0;
        for (const Track& track : tracks)
          along += static_cast<long long>(track.siteHi - track.siteLo) *
                   (track.rowHi - track.row + 1) / shape.stripRows;
        for (int b = 0; b < bits; ++b) {
          int cell = 0;
          for (const LaneCell& c : slices[b]) cell = std::max(cell, c.width + c.pad);
          wanted += std::max<long long>(cell, (static_cast<long long>(need[b]) + shape.stripRows - 1) /
                                                  shape.stripRows);
        }
        if (wanted > along) break;
      }
      for (const Track& track : tracks)
        result.widestBand = std::max(result.widestBand, sites_.bands()[track.band].width());
      int count = static_cast<int>(tracks.size());
      spans.assign(bits, std::vector<int>(count, 0));
      costs.assign(bits, std::vector<double>(count, inf));

      // sites along the row that a slice takes at least in a strip
      std::vector<int> least(bits, 0);
      for (int b = 0; b < bits && shape.stripRows > 0; ++b) {
        for (const LaneCell& cell : slices[b]) least[b] = std::max(least[b], cell.width + cell.pad);
        least[b] = std::max(least[b], static_cast<int>(std::ceil(need[b] / shape.stripRows)));
      }

      // span by the packing rule: the first few spans with room by count in
      // turn, then a binary search up to the longest span in the band
      auto span = [&](int b, int t, bool packed) {
        if (slices[b].empty()) return 1;
        auto fits = [&](int j) {
          return fitSlice(slices[b], segmentsOf(tracks, t, j - t + 1), nullptr, false, nullptr);
        };
        double have = 0;
        int room = -1, last = t, along = 0;
        for (int j = t; j < count && j - t < longestSpan && tracks[j].band == tracks[t].band;
             ++j) {
          last = j;
          have += tracks[j].usable;
          along += (tracks[j].siteHi - tracks[j].siteLo) * (tracks[j].rowHi - tracks[j].row + 1);
          if (room < 0 && have >= need[b] && along >= least[b] * (tracks[t].rowHi - tracks[t].row + 1))
            room = j;
        }
        if (room < 0) return 0;
        if (!packed) return room - t + 1;
        int tried = std::min(last, room + spanTries - 1);
        for (int j = room; j <= tried; ++j)
          if (fits(j)) return j - t + 1;
        if (tried == last || !fits(last)) return 0;
        int lo = tried, hi = last;
        while (lo + 1 < hi) {
          int middle = (lo + hi) / 2;
          (fits(middle) ? hi : lo) = middle;
        }
        return hi - t + 1;
      };
      auto enter = [&](int b, int t, int taken) {
        spans[b][t] = taken;
        costs[b][t] = taken > 0 ? sliceCost(b, &tracks[t], taken, true) : inf;
      };
      auto solve = [&] {
        return assignOrdered(
            bits, count, [&](int b, int t) { return spans[b][t]; },
            [&](int b, int t) { return costs[b][t]; });
      };

      // each tier is an ordered assignment of its own slices over its own
      // tracks, so slices of different tiers may share columns
      if (shape.stripRows == 0) {
        chosen.assign(bits, {});
        feasible = true;
        for (int tier = 0; tier < shape.tiers && feasible; ++tier) {
          if (tier > 0) {
            Shape next = shape;
            next.tier = tier;
            tracks = formTracks(lane, widen, descending, next);
            for (const Track& track : tracks)
              result.widestBand = std::max(result.widestBand, sites_.bands()[track.band].width());
          }
          count = static_cast<int>(tracks.size());
          std::vector<int> members;
          for (int b = tier; b < bits; b += shape.tiers) members.push_back(b);
          spans.assign(bits, std::vector<int>(count, 0));
          costs.assign(bits, std::vector<double>(count, inf));
          for (int b : members)
            for (int t = 0; t < count; ++t) enter(b, t, span(b, t, true));
          OrderedAssignment part = assignOrdered(
              static_cast<int>(members.size()), count,
              [&](int i, int t) { return spans[members[i]][t]; },
              [&](int i, int t) { return costs[members[i]][t]; });
          feasible = part.feasible;
          for (size_t i = 0; i < members.size() && feasible; ++i) {
            int b = members[i], first = part.start[i];
            chosen[b].assign(tracks.begin() + first, tracks.begin() + first + spans[b][first]);
          }
        }
        continue;
      }

      // Strips hold many more sub-tracks, so spans start from the room by
      // count and only the starts that an assignment takes are packed, the
      // assignment being solved again until every slice that it takes fits.
      std::vector<std::vector<bool>> packed(bits, std::vector<bool>(count, false));
      for (int b = 0; b < bits; ++b)
        for (int t = 0; t < count; ++t) enter(b, t, span(b, t, false));
      for (int round = 0; round < 16 * bits + 16; ++round) {
        best = solve();
        if (!best.feasible) break;
        bool settled = true;
        for (int b = 0; b < bits; ++b) {
          int t = best.start[b];
          if (packed[b][t]) continue;
          packed[b][t] = true;
          int taken = span(b, t, true);
          if (taken != spans[b][t]) settled = false;
          enter(b, t, taken);
        }
        if (settled) break;
        best = OrderedAssignment();
      }
      feasible = best.feasible;
      if (!feasible) continue;
      chosen.assign(bits, {});
      for (int b = 0; b < bits; ++b) {
        int first = best.start[b];
        chosen[b].assign(tracks.begin() + first, tracks.begin() + first + spans[b][first]);
      }
    }
    if (!feasible) continue;

    std::vector<SliceFit> fits(bits);
    double total = 0;
    bool fitted = true;
    for (int b = 0; b < bits && fitted; ++b) {
      int taken = static_cast<int>(chosen[b].size());
      fitted = fitSlice(slices[b], segmentsOf(chosen[b], 0, taken), nullptr, false, &fits[b]);
      total += sliceCost(b, chosen[b].data(), taken, false);
    }
    if (!fitted) continue;
    refine(fits);
    ArrayPlan array = build(fits, chosen, total, shape.stripRows > 0);
    double derived = 0, global = 0;
    laneWire(array.cells, derived, global);
    if (found && derived >= bestWire) continue;
    found = true;
    bestWire = derived;
    bestGlobal = global;
    result.array = std::move(array);
    sliceTracks = std::move(chosen);
  }

  // the packed shape, kept where its weighted wire is the least of all; it
  // has no tracks, so no later lane is placed as its mirrored copy
  if (settings_.packedShape && lane.anchor < 0 && lane.rowsAxis) {
    ArrayPlan array;
    double derived = 0;
    if (packLane(lane, array, derived) && (!found || derived < bestWire)) {
      found = true;
      bestWire = derived;
      result.array = std::move(array);
      sliceTracks.assign(bits, {});
    }
  }
  return found;
}

// The packed shape: the lane's cells legalized near their global-placement
// centres pulled towards the lane's middle by a factor of 1, 0.9, 0.8 or 0.7,
// so that the lane keeps its plane and only shrinks. Cells are taken by
// weight, most critical first, then from the middle outwards, each on the
// free site with room for its padding nearest its target within 12 rows. The
// factor with the least weighted wire wins.
bool Placer::packLane(const Lane& lane, ArrayPlan& array, double& wire) const {
  const Snapshot& s = snapshot_;
  const Coord rowHeight = sites_.rowHeight(), siteWidth = sites_.siteWidth();
  constexpr int rowReach = 12;
  constexpr int siteReach = 600;
  std::vector<LaneCell> cells;
  std::map<int, int> bitOf;
  for (size_t b = 0; b < lane.bits.size(); ++b)
    for (const LaneCell& cell : lane.bits[b]) {
      cells.push_back(cell);
      bitOf[cell.inst] = static_cast<int>(b);
    }
  if (cells.empty()) return false;

  std::vector<Coord> xs, ys;
  for (const LaneCell& cell : cells) {
    xs.push_back(centerX_[cell.inst]);
    ys.push_back(centerY_[cell.inst]);
  }
  std::sort(xs.begin(), xs.end());
  std::sort(ys.begin(), ys.end());
  const Coord cx = xs[xs.size() / 2], cy = ys[ys.size() / 2];

  bool found = false;
  for (double factor : {1.0, 0.9, 0.8, 0.7}) {
    std::vector<std::pair<Coord, Coord>> target(cells.size());
    for (size_t i = 0; i < cells.size(); ++i) {
      const Master& master = s.masters[cells[i].master];
      Coord tx = cx + static_cast<Coord>(factor * static_cast<double>(centerX_[cells[i].inst] - cx));
      Coord ty = cy + static_cast<Coord>(factor * static_cast<double>(centerY_[cells[i].inst] - cy));
      target[i] = {tx - master.width / 2, ty - master.height / 2};
    }
    std::vector<size_t> order(cells.size());
    std::iota(order.begin(), order.end(), 0);
    std::sort(order.begin(), order.end(), [&](size_t a, size_t b) {
      double wa = weight_[cells[a].inst], wb = weight_[cells[b].inst];
      if (wa != wb) return wa > wb;
      Coord da = std::llabs(target[a].first - cx) + std::llabs(target[a].second - cy);
      Coord db = std::llabs(target[b].first - cx) + std::llabs(target[b].second - cy);
      if (da != db) return da < db;
      return s.insts[cells[a].inst].name < s.insts[cells[b].inst].name;
    });

    // sites taken by the lane's cells and padding so far
    std::map<int, std::vector<bool>> busy;
    auto open = [&](int row, int site) {
      if (!usableSite(row, site)) return false;
      auto it = busy.find(row);
      return it == busy.end() || !it->second[site];
    };
    auto padEnd = [&](int row, int from, int pad) {
      int p = from;
      for (int got = 0; got < pad; ++p) {
        if (p >= sites_.siteCount() || sites_.state(row, p) == SiteState::Outside ||
            taken_[row][p] >= 2)
          return -1;
        auto it = busy.find(row);
        if (it != busy.end() && it->second[p]) return -1;
        got += sites_.state(row, p) == SiteState::Free;
      }
      return p;
    };
    auto fits = [&](const LaneCell& cell, int row, int site, Orient orient, int* end) {
      if (site < 0 || site + cell.width > sites_.siteCount()) return false;
      for (int k = site; k < site + cell.width; ++k)
        if (!open(row, k)) return false;
      if (!sites_.clearOfVias(cell.master, row, site, orient)) return false;
      *end = padEnd(row, site + cell.width, cell.pad);
      return *end >= 0;
    };

    SliceFit fit;
    bool placedAll = true;
    for (size_t index : order) {
      const LaneCell& cell = cells[index];
      int homeRow = std::clamp(sites_.rowAt(target[index].second + rowHeight / 2), 0,
                               sites_.rowCount() - 1);
      int homeSite = std::clamp(sites_.siteAt(target[index].first + siteWidth / 2), 0,
                                sites_.siteCount() - 1);
      double bestCost = std::numeric_limits<double>::infinity();
      int bestRow = -1, bestSite = -1, bestEnd = -1;
      Orient bestOrient = Orient::N;
      for (int dr = 0; dr <= rowReach; ++dr) {
        double rowCost = static_cast<double>(dr) * static_cast<double>(rowHeight);
        if (rowCost >= bestCost) break;
        for (int row : {homeRow - dr, homeRow + dr}) {
          if (row < 0 || row >= sites_.rowCount() || (dr == 0 && row != homeRow)) continue;
          Orient orient = sites_.orientFor(cell.master, row, false);
          bool taken = false;
          for (int ds = 0; ds <= siteReach && !taken; ++ds) {
            double cost = rowCost + static_cast<double>(ds) * static_cast<double>(siteWidth);
            if (cost >= bestCost) break;
            for (int site : {homeSite - ds, homeSite + ds}) {
              if (ds == 0 && site != homeSite) continue;
              int end = -1;
              if (!fits(cell, row, site, orient, &end)) continue;
              bestCost = cost, bestRow = row, bestSite = site, bestEnd = end, bestOrient = orient;
              taken = true;
              break;
            }
          }
        }
      }
      if (bestRow < 0) {
        placedAll = false;
        break;
      }
      auto& flags = busy[bestRow];
      if (flags.empty()) flags.assign(sites_.siteCount() + 1, false);
      for (int k = bestSite; k < bestEnd; ++k) flags[k] = true;
      fit.cells.push_back({cell.inst, sites_.siteX(bestSite), sites_.rowY(bestRow), bestOrient});
      int from = bestSite;
      for (int k = bestSite; k <= bestEnd; ++k) {
        if (k < bestEnd && sites_.state(bestRow, k) == SiteState::Free) continue;
        if (k > from) fit.runs.push_back({bestRow, from, k});
        from = k + 1;
      }
      fit.padding += cell.pad;
    }
    if (!placedAll) continue;

    double derived = 0, global = 0;
    laneWire(fit.cells, derived, global);
    if (found && derived >= wire) continue;

    // parts by band, in order of their lowest bit
    ArrayPlan plan;
    plan.datapath = lane.datapath;
    plan.rowsAxis = true;
    plan.packed = true;
    plan.paddingSites = fit.padding;
    plan.cells = fit.cells;
    plan.runs = fit.runs;
    std::map<int, ArrayPart> parts;
    std::set<int> rows;
    double cost = 0;
    for (const PlacedCell& cell : fit.cells) {
      const Master& master = s.masters[s.insts[cell.inst].master];
      int row = sites_.rowAt(cell.y), site = sites_.siteAt(cell.x);
      rows.insert(row);
      int band = sites_.bandAt(row, site);
      auto [it, fresh] = parts.try_emplace(band);
      ArrayPart& part = it->second;
      if (fresh) {
        part.band = band;
        part.box = {INT64_MAX, INT64_MAX, INT64_MIN, INT64_MIN};
        part.bitLo = INT_MAX;
        part.bitHi = INT_MIN;
      }
      part.bitLo = std::min(part.bitLo, bitOf[cell.inst]);
      part.bitHi = std::max(part.bitHi, bitOf[cell.inst]);
      part.box.x0 = std::min(part.box.x0, cell.x);
      part.box.y0 = std::min(part.box.y0, cell.y);
      part.box.x1 = std::max(part.box.x1, cell.x + master.width);
      part.box.y1 = std::max(part.box.y1, cell.y + master.height);
      cost += weight_[cell.inst] *
              static_cast<double>(std::llabs(cell.x + master.width / 2 - centerX_[cell.inst]) +
                                  std::llabs(cell.y + master.height / 2 - centerY_[cell.inst]));
    }
    for (const SiteRun& run : fit.runs) {
      auto it = parts.find(sites_.bandAt(run.row, run.siteLo));
      if (it == parts.end()) continue;
      Rect& box = it->second.box;
      box.x0 = std::min(box.x0, sites_.siteX(run.siteLo));
      box.x1 = std::max(box.x1, sites_.siteX(run.siteHi));
      box.y0 = std::min(box.y0, sites_.rowY(run.row));
      box.y1 = std::max(box.y1, sites_.rowY(run.row) + rowHeight);
    }
    for (auto& [band, part] : parts) plan.parts.push_back(part);
    std::sort(plan.parts.begin(), plan.parts.end(), [](const ArrayPart& a, const ArrayPart& b) {
      return a.bitLo != b.bitLo ? a.bitLo < b.bitLo : a.band < b.band;
    });
    plan.band = plan.parts.front().band;
    plan.box = plan.parts.front().box;
    for (const ArrayPart& part : plan.parts) {
      plan.box.x0 = std::min(plan.box.x0, part.box.x0);
      plan.box.y0 = std::min(plan.box.y0, part.box.y0);
      plan.box.x1 = std::max(plan.box.x1, part.box.x1);
      plan.box.y1 = std::max(plan.box.y1, part.box.y1);
    }
    int bits = std::max<int>(1, static_cast<int>(lane.bits.size()));
    int used = static_cast<int>(rows.size());
    int divisor = std::max(1, std::gcd(used, bits));
    plan.pitchNum = used / divisor;
    plan.pitchDen = bits / divisor;
    plan.cost = cost / static_cast<double>(s.units);
    array = std::move(plan);
    wire = derived;
    found = true;
  }
  return found;
}

void Placer::commitDerived(ArrayPlan& array) {
  array.number = ++arrays_;
  for (const ArrayPart& part : array.parts) {
    int rowLo = sites_.rowAt(part.box.y0), rowHi = sites_.rowAt(part.box.y1 - 1);
    int siteLo = sites_.siteAt(part.box.x0), siteHi = sites_.siteAt(part.box.x1 - 1);
    for (int row = rowLo; row <= rowHi; ++row)
      for (int k = siteLo; k <= siteHi; ++k)
        if (taken_[row][k] == 0) taken_[row][k] = 1;
  }
  holdCells(array);
}

// The tracks of each slice mirrored about the line between two anchors of one
// master whose placements are mirror images, or false where the anchors are
// not such a pair or an image track leaves the grid or its band.
bool Placer::mirrorImage(int from, int to, const std::vector<std::vector<Track>>& tracks,
                         std::vector<std::vector<Track>>& image, bool& aboutY) const {
  const Snapshot& s = snapshot_;
  const Inst& a = s.insts[from];
  const Inst& b = s.insts[to];
  if (a.master != b.master) return false;
  const Master& master = s.masters[a.master];
  Rect boxA = placedBox(a, master), boxB = placedBox(b, master);
  auto pair = [&](Orient p, Orient q) {
    return (a.orient == p && b.orient == q) || (a.orient == q && b.orient == p);
  };
  const Coord rowHeight = sites_.rowHeight(), siteWidth = sites_.siteWidth();
  Coord twice;
  if (boxA.y0 == boxB.y0 && boxA.y1 == boxB.y1 &&
      (pair(Orient::N, Orient::FN) || pair(Orient::FS, Orient::S))) {
    aboutY = true;
    twice = boxA.x0 + boxB.x1;
  } else if (boxA.x0 == boxB.x0 && boxA.x1 == boxB.x1 &&
             (pair(Orient::N, Orient::FS) || pair(Orient::FN, Orient::S))) {
    aboutY = false;
    twice = boxA.y0 + boxB.y1;
  } else {
    return false;
  }

  image.assign(tracks.size(), {});
  for (size_t b = 0; b < tracks.size(); ++b) {
    for (const Track& track : tracks[b]) {
      Track mirrored = track;
      if (aboutY) {
        Coord x0 = twice - sites_.siteX(track.siteHi);
        if ((x0 - sites_.siteX(0)) % siteWidth != 0) return false;
        mirrored.siteLo = sites_.siteAt(x0);
        mirrored.siteHi = mirrored.siteLo + (track.siteHi - track.siteLo);
      } else {
        Coord y0 = twice - sites_.rowY(track.rowHi) - rowHeight;
        if ((y0 - sites_.rowY(0)) % rowHeight != 0) return false;
        mirrored.row = sites_.rowAt(y0);
        mirrored.rowHi = mirrored.row + (track.rowHi - track.row);
      }
      int band = sites_.bandAt(mirrored.row, mirrored.siteLo);
      if (band < 0 || sites_.bandAt(mirrored.rowHi, mirrored.siteLo) != band ||
          sites_.bandAt(mirrored.row, mirrored.siteHi - 1) != band ||
          sites_.bandAt(mirrored.rowHi, mirrored.siteHi - 1) != band)
        return false;
      if (!image[b].empty() && image[b].front().band != band) return false;
      mirrored.band = band;
      mirrored.usable = 0;
      for (int r = mirrored.row; r <= mirrored.rowHi; ++r)
        for (int k = mirrored.siteLo; k < mirrored.siteHi; ++k) mirrored.usable += usableSite(r, k);
      image[b].push_back(mirrored);
    }
  }
  return true;
}

std::vector<LaneResult> Placer::placeDerived(const std::vector<int>& lanes) {
  std::vector<LaneResult> results;
  int previousAnchor = -1;
  std::vector<std::vector<Track>> previousTracks;
  for (int d : lanes) {
    Lane lane = prepareLane(d);
    LaneResult result;
    result.datapath = d;
    result.unplaceable = lane.unplaceable;
    if (lane.cellCount == 0) {
      results.push_back(std::move(result));
      continue;
    }

    // a mirrored copy of the lane before, where the two anchors are mirror
    // images of each other and the image is legal
    std::vector<std::vector<Track>> sliceTracks;
    bool placed = false;
    if (previousAnchor >= 0 && lane.anchor >= 0 && previousAnchor != lane.anchor) {
      std::vector<std::vector<Track>> image;
      bool aboutY = false;
      if (mirrorImage(previousAnchor, lane.anchor, previousTracks, image, aboutY))
        placed = deriveLane(lane, &image, aboutY, result, sliceTracks);
    }
    if (!placed) placed = deriveLane(lane, nullptr, false, result, sliceTracks);

    if (placed) {
      result.derived = true;
      laneWire(result.array.cells, result.wireDerived, result.wireGlobal);
      double bound = (1 + settings_.wireShare) * result.wireGlobal;
      if (result.wireDerived > bound || (result.wireGlobal <= 0 && result.wireDerived > 0)) {
        result.wireLonger = true;
        placed = false;
      }
    }
    if (placed) {
      commitDerived(result.array);
      adoptShared(d, result.array);
      result.placed = true;
      previousAnchor = lane.anchor;
      previousTracks = sliceTracks;
    } else {
      result.array = ArrayPlan();
    }
    results.push_back(std::move(result));
  }
  return results;
}

}  // namespace sdp
