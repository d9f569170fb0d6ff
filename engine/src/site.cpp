#include "site.h"

#include <algorithm>
#include <map>

#include "error.h"

namespace sdp {

const char* siteStateName(SiteState state) {
  switch (state) {
    case SiteState::Tap:
      return "tap";
    case SiteState::Endcap:
      return "endcap";
    case SiteState::Fixed:
      return "fixed";
    case SiteState::Blockage:
      return "blockage";
    case SiteState::Keepout:
      return "keepout";
    default:
      return "free";
  }
}

LocalRect transformRect(const LocalRect& rect, Coord width, Coord height, Orient orient) {
  auto point = [&](Coord x, Coord y, Coord& outX, Coord& outY) {
    switch (orient) {
      case Orient::N:
        outX = x, outY = y;
        break;
      case Orient::FN:
        outX = width - x, outY = y;
        break;
      case Orient::FS:
        outX = x, outY = height - y;
        break;
      case Orient::S:
        outX = width - x, outY = height - y;
        break;
      case Orient::W:
        outX = height - y, outY = x;
        break;
      case Orient::E:
        outX = y, outY = width - x;
        break;
      case Orient::FW:
        outX = y, outY = x;
        break;
      case Orient::FE:
        outX = height - y, outY = width - x;
        break;
    }
  };
  Coord ax = 0, ay = 0, bx = 0, by = 0;
  point(rect.x0, rect.y0, ax, ay);
  point(rect.x1, rect.y1, bx, by);
  return {std::min(ax, bx), std::min(ay, by), std::max(ax, bx), std::max(ay, by)};
}

bool macroLike(const Master& master) {
  return master.masterClass.rfind("CORE", 0) != 0 &&
         master.masterClass.rfind("ENDCAP", 0) != 0;
}

Rect placedBox(const Inst& inst, const Master& master) {
  bool turned = inst.orient == Orient::E || inst.orient == Orient::W ||
                inst.orient == Orient::FE || inst.orient == Orient::FW;
  Coord width = turned ? master.height : master.width;
  Coord height = turned ? master.width : master.height;
  return {inst.x, inst.y, inst.x + width, inst.y + height};
}

SiteModel::SiteModel(const Snapshot& snapshot) : snapshot_(snapshot) {
  buildRows();
  cutAndMask();
  buildBands();
  buildKeepouts();
  checkWidths();
}

void SiteModel::buildRows() {
  const Snapshot& s = snapshot_;
  if (s.rows.empty()) throw Error(1, "the design has no rows");

  // one site, N or FS, on the grid
  std::map<std::string, int> siteOf;
  for (size_t i = 0; i < s.sites.size(); ++i) siteOf[s.sites[i].name] = static_cast<int>(i);
  for (const Row& row : s.rows) {
    if (row.orientText != "N" && row.orientText != "FS")
      throw Error(13, "row " + row.name + " has orientation " + row.orientText +
                          ", only N and FS rows are supported");
    int site = siteOf.at(row.site);
    if (site_ < 0) site_ = site;
    if (site != site_) {
      const Site& a = s.sites[site_];
      const Site& b = s.sites[site];
      if (a.height != b.height)
        throw Error(3, "rows of two heights: site " + a.name + " is " +
                           std::to_string(a.height) + " and site " + b.name + " is " +
                           std::to_string(b.height) + " high");
      throw Error(3, "hybrid rows: rows use both site " + a.name + " and site " + b.name);
    }
  }
  const Site& site = s.sites[site_];
  rowHeight_ = site.height;
  siteWidth_ = site.width;
  for (const Row& row : s.rows) {
    if (row.step != siteWidth_)
      throw Error(13, "row " + row.name + " steps by " + std::to_string(row.step) +
                          ", not by the site width " + std::to_string(siteWidth_));
    if (row.x % s.grid != 0 || row.y % s.grid != 0 || row.step % s.grid != 0)
      throw Error(13, "row " + row.name + " is off the manufacturing grid");
  }

  gridX_ = s.rows[0].x;
  rowY0_ = s.rows[0].y;
  Coord right = 0, top = 0;
  for (const Row& row : s.rows) {
    gridX_ = std::min(gridX_, row.x);
    rowY0_ = std::min(rowY0_, row.y);
    top = std::max(top, row.y);
  }
  for (const Row& row : s.rows) {
    if ((row.x - gridX_) % siteWidth_ != 0)
      throw Error(13, "row " + row.name + " is not on the site grid of the other rows");
    if ((row.y - rowY0_) % rowHeight_ != 0)
      throw Error(3, "row " + row.name + " is offset from the other rows by a "
                     "fraction of the row height");
    right = std::max(right, row.x + row.count * row.step);
  }
  siteCount_ = static_cast<int>((right - gridX_) / siteWidth_);
  rows_.assign((top - rowY0_) / rowHeight_ + 1, RowLine());
  state_.assign(rows_.size(), std::vector<SiteState>(siteCount_, SiteState::Outside));

  for (size_t i = 0; i < s.rows.size(); ++i) {
    const Row& row = s.rows[i];
    int index = static_cast<int>((row.y - rowY0_) / rowHeight_);
    RowLine& line = rows_[index];
    int first = static_cast<int>((row.x - gridX_) / siteWidth_);
    if (line.present && line.orient != row.orient)
      throw Error(13, "rows at y " + std::to_string(row.y) + " differ in orientation");
    if (!line.present || first < line.originSite) line.originSite = first;
    line.present = true;
    line.y = row.y;
    line.orient = row.orient;
    line.records.push_back(static_cast<int>(i));
    for (int k = first; k < first + row.count; ++k) {
      if (state_[index][k] != SiteState::Outside)
        throw Error(13, "row " + row.name + " overlaps another row");
      state_[index][k] = SiteState::Free;
    }
  }
  for (RowLine& line : rows_) {
    std::sort(line.records.begin(), line.records.end(),
              [&](int a, int b) { return s.rows[a].x < s.rows[b].x; });
  }
}

int SiteModel::siteAt(Coord x) const {
  Coord offset = x - gridX_;
  Coord site = offset >= 0 ? offset / siteWidth_ : -((-offset + siteWidth_ - 1) / siteWidth_);
  return static_cast<int>(site);
}

int SiteModel::rowAt(Coord y) const {
  Coord offset = y - rowY0_;
  Coord row = offset >= 0 ? offset / rowHeight_ : -((-offset + rowHeight_ - 1) / rowHeight_);
  return static_cast<int>(row);
}

void SiteModel::markRect(const Rect& box, SiteState value, bool cut) {
  int rowLo = std::max(0, rowAt(box.y0));
  int rowHi = std::min(rowCount() - 1, rowAt(box.y1 - 1));
  int siteLo = std::max(0, siteAt(box.x0));
  int siteHi = std::min(siteCount_ - 1, siteAt(box.x1 - 1));
  for (int r = rowLo; r <= rowHi; ++r) {
    Coord y = rowY(r);
    if (box.y1 <= y || box.y0 >= y + rowHeight_) continue;
    bool fullHeight = box.y0 <= y && box.y1 >= y + rowHeight_;
    SiteState mark = value;
    if (value == SiteState::Blockage && fullHeight) mark = SiteState::Outside;
    for (int k = siteLo; k <= siteHi; ++k) {
      SiteState& current = state_[r][k];
      if (current == SiteState::Outside) continue;
      if (cut || mark == SiteState::Outside || current == SiteState::Free) current = mark;
    }
  }
}

void SiteModel::cutAndMask() {
  const Snapshot& s = snapshot_;

  // macros with halos cut every row they touch
  for (const Inst& inst : s.insts) {
    const Master& master = s.masters[inst.master];
    if (inst.status == Status::Unplaced || !macroLike(master)) continue;
    Rect box = placedBox(inst, master);
    if (inst.hasHalo) {
      box.x0 -= inst.halo.left;
      box.y0 -= inst.halo.bottom;
      box.x1 += inst.halo.right;
      box.y1 += inst.halo.top;
    }
    markRect(box, SiteState::Outside, true);
  }

  // hard blockages cut where they cover a whole row, mask elsewhere
  for (const Blockage& blockage : s.blockages)
    if (blockage.hard) markRect(blockage.box, SiteState::Blockage, false);

  // taps, endcaps and other fixed cells
  for (const Inst& inst : s.insts) {
    const Master& master = s.masters[inst.master];
    if (inst.status == Status::Unplaced || macroLike(master)) continue;
    bool fixed = inst.status != Status::Placed;
    if (!fixed && !master.physicalOnly()) continue;
    SiteState mark = SiteState::Fixed;
    if (master.masterClass == "CORE_WELLTAP") mark = SiteState::Tap;
    if (master.masterClass.rfind("ENDCAP", 0) == 0) mark = SiteState::Endcap;
    markRect(placedBox(inst, master), mark, false);
  }
}

void SiteModel::buildBands() {
  // open runs per row, then stacks of equal runs in adjacent rows
  std::vector<std::vector<std::pair<int, int>>> runs(rows_.size());
  for (int r = 0; r < rowCount(); ++r) {
    int k = 0;
    while (k < siteCount_) {
      if (state_[r][k] == SiteState::Outside) {
        ++k;
        continue;
      }
      int start = k;
      while (k < siteCount_ && state_[r][k] != SiteState::Outside) ++k;
      runs[r].emplace_back(start, k);
    }
  }

  bandRuns_.assign(rows_.size(), {});
  std::vector<std::vector<int>> runBand(rows_.size());
  for (int r = 0; r < rowCount(); ++r) runBand[r].assign(runs[r].size(), -1);
  for (int r = 0; r < rowCount(); ++r) {
    for (size_t i = 0; i < runs[r].size(); ++i) {
      if (runBand[r][i] >= 0) continue;
      Band band;
      band.id = static_cast<int>(bands_.size());
      band.siteLo = runs[r][i].first;
      band.siteHi = runs[r][i].second;
      band.rowLo = band.rowHi = r;
      runBand[r][i] = band.id;
      for (int up = r + 1; up < rowCount(); ++up) {
        auto match = std::find(runs[up].begin(), runs[up].end(), runs[r][i]);
        if (match == runs[up].end()) break;
        runBand[up][match - runs[up].begin()] = band.id;
        band.rowHi = up;
      }
      bands_.push_back(band);
    }
  }
  for (int r = 0; r < rowCount(); ++r)
    for (size_t i = 0; i < runs[r].size(); ++i)
      bandRuns_[r].emplace_back(runs[r][i].first, runBand[r][i]);
}

int SiteModel::bandAt(int row, int site) const {
  if (state(row, site) == SiteState::Outside) return -1;
  const auto& runs = bandRuns_[row];
  auto it = std::upper_bound(runs.begin(), runs.end(), std::make_pair(site, INT32_MAX));
  if (it == runs.begin()) return -1;
  return std::prev(it)->second;
}

int SiteModel::widthSites(int master) const {
  return static_cast<int>((snapshot_.masters[master].width + siteWidth_ - 1) / siteWidth_);
}

int SiteModel::heightRows(int master) const {
  return static_cast<int>((snapshot_.masters[master].height + rowHeight_ - 1) / rowHeight_);
}

bool SiteModel::usable(int master) const {
  const Master& m = snapshot_.masters[master];
  return m.masterClass.rfind("CORE", 0) == 0 && !m.physicalOnly() && m.width > 0 &&
         m.height > 0;
}

Orient SiteModel::orientFor(int master, int row, bool mirrored) const {
  bool flipped = rows_[row].orient == Orient::FS;
  bool canMirror = snapshot_.masters[master].symmetry.find('Y') != std::string::npos;
  if (mirrored && canMirror) return flipped ? Orient::S : Orient::FN;
  return flipped ? Orient::FS : Orient::N;
}

void SiteModel::buildKeepouts() {
  const Snapshot& s = snapshot_;
  inUse_.assign(s.masters.size(), false);
  for (const Inst& inst : s.insts)
    if (inst.status == Status::Placed && usable(inst.master)) inUse_[inst.master] = true;

  pinCache_.assign(s.masters.size(), {});
  pinCached_.assign(s.masters.size(), {});

  // layers that a stack bars: its own and the routing layer below it
  std::map<std::vector<std::string>, int> setOf;
  rowVias_.assign(rows_.size(), {});
  for (const Master& master : s.masters) {
    for (const MasterPin& pin : master.pins) {
      for (const PinShape& shape : pin.shapes) {
        pinReach_ = std::max({pinReach_, -shape.box.x0, -shape.box.y0,
                              shape.box.x1 - master.width, shape.box.y1 - master.height});
      }
    }
  }
  for (const PowerVia& via : s.vias) {
    auto found = setOf.find(via.layers);
    int set;
    if (found != setOf.end()) {
      set = found->second;
    } else {
      set = static_cast<int>(layerSets_.size());
      setOf[via.layers] = set;
      std::vector<bool> bars(s.layers.size(), false);
      int lowest = -1;
      for (const std::string& name : via.layers) {
        int layer = s.layerIndex.at(name);
        bars[layer] = true;
        if (lowest < 0 || s.layers[layer].index < s.layers[lowest].index) lowest = layer;
      }
      int below = -1;
      for (size_t i = 0; i < s.layers.size(); ++i) {
        const Layer& layer = s.layers[i];
        if (layer.type == "routing" && layer.index < s.layers[lowest].index &&
            (below < 0 || layer.index > s.layers[below].index))
          below = static_cast<int>(i);
      }
      if (below >= 0) bars[below] = true;
      layerSets_.push_back(bars);
    }
    widestVia_ = std::max(widestVia_, via.box.x1 - via.box.x0);
    int rowLo = std::max(0, rowAt(via.box.y0 - pinReach_));
    int rowHi = std::min(rowCount() - 1, rowAt(via.box.y1 + pinReach_));
    for (int r = rowLo; r <= rowHi; ++r) {
      if (!rows_[r].present) continue;
      if (via.box.y1 + pinReach_ <= rowY(r) || via.box.y0 - pinReach_ >= rowY(r) + rowHeight_)
        continue;
      if (!pinHeightMeets(set, rows_[r].orient == Orient::FS, via.box.y0 - rowY(r),
                          via.box.y1 - rowY(r)))
        continue;
      rowVias_[r].push_back({via.box, set});
    }
  }
  for (auto& vias : rowVias_) {
    std::sort(vias.begin(), vias.end(),
              [](const ViaRef& a, const ViaRef& b) { return a.box.x0 < b.box.x0; });
  }

  // sites where no master in use can sit
  std::vector<int> masters;
  for (size_t m = 0; m < s.masters.size(); ++m)
    if (inUse_[m]) masters.push_back(static_cast<int>(m));
  int widest = 1;
  for (int m : masters) widest = std::max(widest, widthSites(m));
  for (int r = 0; r < rowCount(); ++r) {
    if (rowVias_[r].empty()) continue;
    std::vector<bool> checked(siteCount_, false);
    for (const ViaRef& via : rowVias_[r]) {
      int lo = std::max(0, siteAt(via.box.x0 - pinReach_) - widest);
      int hi = std::min(siteCount_ - 1, siteAt(via.box.x1 + pinReach_) + widest);
      for (int k = lo; k <= hi; ++k) {
        if (checked[k] || state_[r][k] == SiteState::Outside) continue;
        checked[k] = true;
        bool taken = false;
        for (int m : masters) {
          int width = widthSites(m);
          for (int mirrored = 0; mirrored < 2 && !taken; ++mirrored) {
            Orient orient = orientFor(m, r, mirrored);
            for (int origin = k - width + 1; origin <= k && !taken; ++origin)
              taken = origin >= 0 && clearOfVias(m, r, origin, orient);
          }
          if (taken) break;
        }
        if (!taken && state_[r][k] == SiteState::Free) state_[r][k] = SiteState::Keepout;
      }
    }
  }
}

// a via can bar a master only if some barred pin shape reaches its height
bool SiteModel::pinHeightMeets(int layerSet, bool flipped, Coord y0, Coord y1) {
  size_t slot = static_cast<size_t>(layerSet) * 2 + (flipped ? 1 : 0);
  if (pinHeights_.size() <= slot) pinHeights_.resize(slot + 1);
  auto& heights = pinHeights_[slot];
  if (!heights.first) {
    heights.first = true;
    for (size_t m = 0; m < snapshot_.masters.size(); ++m) {
      if (!inUse_[m]) continue;
      for (const LocalRect& pin :
           pinRects(static_cast<int>(m), flipped ? Orient::FS : Orient::N, layerSet))
        heights.second.emplace_back(pin.y0, pin.y1);
    }
  }
  for (const auto& [low, high] : heights.second)
    if (low < y1 && y0 < high) return true;
  return false;
}

const std::vector<LocalRect>& SiteModel::pinRects(int master, Orient orient,
                                                   int layerSet) const {
  size_t slot = static_cast<size_t>(layerSet) * 8 + static_cast<size_t>(orient);
  auto& cache = pinCache_[master];
  auto& cached = pinCached_[master];
  if (cache.size() <= slot) {
    cache.resize(slot + 1);
    cached.resize(slot + 1, false);
  }
  if (!cached[slot]) {
    const Master& m = snapshot_.masters[master];
    const std::vector<bool>& bars = layerSets_[layerSet];
    for (const MasterPin& pin : m.pins) {
      if (pin.use == "power" || pin.use == "ground") continue;
      for (const PinShape& shape : pin.shapes) {
        if (!bars[snapshot_.layerIndex.at(shape.layer)]) continue;
        LocalRect local{shape.box.x0, shape.box.y0, shape.box.x1, shape.box.y1};
        cache[slot].push_back(transformRect(local, m.width, m.height, orient));
      }
    }
    cached[slot] = true;
  }
  return cache[slot];
}

bool SiteModel::clearOfVias(int master, int row, int site, Orient orient) const {
  const auto& vias = rowVias_[row];
  if (vias.empty()) return true;
  Coord x = siteX(site);
  Coord y = rowY(row);
  Coord width = snapshot_.masters[master].width;
  Coord from = x - pinReach_ - widestVia_;
  auto it = std::lower_bound(vias.begin(), vias.end(), from,
                             [](const ViaRef& via, Coord value) { return via.box.x0 < value; });
  for (; it != vias.end() && it->box.x0 < x + width + pinReach_; ++it) {
    for (const LocalRect& pin : pinRects(master, orient, it->layerSet)) {
      Rect placed{x + pin.x0, y + pin.y0, x + pin.x1, y + pin.y1};
      if (placed.overlaps(it->box)) return false;
    }
  }
  return true;
}

bool SiteModel::fits(int master, int row, int site, Orient orient) const {
  int width = widthSites(master);
  int height = heightRows(master);
  if (site < 0 || site + width > siteCount_ || row < 0 || row + height > rowCount())
    return false;
  // free sites never straddle a gap, so the outline is inside one band
  for (int r = row; r < row + height; ++r)
    for (int k = site; k < site + width; ++k)
      if (state_[r][k] != SiteState::Free) return false;
  return clearOfVias(master, row, site, orient);
}

void SiteModel::checkWidths() const {
  int widest = 0;
  for (const Band& band : bands_) widest = std::max(widest, band.width());
  const Snapshot& s = snapshot_;
  for (const Inst& inst : s.insts) {
    if (inst.status == Status::Unplaced || !usable(inst.master)) continue;
    int width = widthSites(inst.master);
    if (width > widest)
      throw Error(9, "cell " + inst.name + " (" + s.masters[inst.master].name + ") is " +
                         std::to_string(width) + " sites wide, wider than every band (" +
                         std::to_string(widest) + " sites)");
  }
}

void SiteModel::writeBands(std::ostream& out) const {
  for (const Band& band : bands_)
    out << "band " << band.id << ' ' << siteX(band.siteLo) << ' ' << siteX(band.siteHi) << ' '
        << band.rowLo << ' ' << band.rowHi << '\n';
}

void SiteModel::write(std::ostream& out) const {
  out << "sdp-sites 1\n";
  writeRecords(out);
  out << "end\n";
}

void SiteModel::writeRecords(std::ostream& out) const {
  const Snapshot& s = snapshot_;
  out << "model " << rowHeight_ << ' ' << siteWidth_ << ' ' << s.grid << '\n';
  for (int r = 0; r < rowCount(); ++r) {
    for (int record : rows_[r].records) {
      const Row& row = s.rows[record];
      out << "srow " << r << ' ' << row.name << ' ' << row.y << ' ' << row.orientText << ' '
          << row.x << ' ' << row.x + row.count * row.step << '\n';
    }
  }
  writeBands(out);
  for (int r = 0; r < rowCount(); ++r) {
    if (!rows_[r].present) continue;
    int origin = rows_[r].originSite;
    int k = 0;
    while (k < siteCount_) {
      SiteState value = state_[r][k];
      if (value == SiteState::Free || value == SiteState::Outside) {
        ++k;
        continue;
      }
      int start = k;
      while (k < siteCount_ && state_[r][k] == value) ++k;
      out << "mask " << r << ' ' << start - origin << ' ' << k - 1 - origin << ' '
          << siteStateName(value) << '\n';
    }
  }
}

}  // namespace sdp
