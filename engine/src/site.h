#pragma once

#include <cstdint>
#include <ostream>
#include <string>
#include <vector>

#include "snapshot.h"

namespace sdp {

enum class SiteState : uint8_t { Free, Outside, Tap, Endcap, Fixed, Blockage, Keepout };

const char* siteStateName(SiteState state);

// all row records at one y; index is (y - lowest row y) / row height
struct RowLine {
  bool present = false;
  Coord y = 0;
  Orient orient = Orient::N;
  int originSite = 0;  // global site of the leftmost row record's origin
  std::vector<int> records;
};

// sites [siteLo, siteHi) on the global site grid, rows inclusive
struct Band {
  int id = 0;
  int siteLo = 0, siteHi = 0;
  int rowLo = 0, rowHi = 0;
  int width() const { return siteHi - siteLo; }
};

// a rectangle in the frame of a placed cell, lower-left at the origin
struct LocalRect {
  Coord x0, y0, x1, y1;
};

class SiteModel {
 public:
  explicit SiteModel(const Snapshot& snapshot);

  const Snapshot& snapshot() const { return snapshot_; }
  Coord rowHeight() const { return rowHeight_; }
  Coord siteWidth() const { return siteWidth_; }
  int rowCount() const { return static_cast<int>(rows_.size()); }
  int siteCount() const { return siteCount_; }
  Coord siteX(int site) const { return gridX_ + site * siteWidth_; }
  Coord rowY(int row) const { return rowY0_ + row * rowHeight_; }
  const RowLine& row(int index) const { return rows_[index]; }
  const std::vector<Band>& bands() const { return bands_; }

  // nearest site at or left of x, and nearest row at or below y
  int siteAt(Coord x) const;
  int rowAt(Coord y) const;

  SiteState state(int row, int site) const {
    if (row < 0 || row >= rowCount() || site < 0 || site >= siteCount_)
      return SiteState::Outside;
    return state_[row][site];
  }
  // band holding the site, or -1
  int bandAt(int row, int site) const;

  int widthSites(int master) const;
  int heightRows(int master) const;
  bool usable(int master) const;

  // orientation for the master in the row, mirrored about a vertical axis when
  // asked and the master has symmetry Y
  Orient orientFor(int master, int row, bool mirrored) const;

  // the master's signal pins meet no power via stack at this site
  bool clearOfVias(int master, int row, int site, Orient orient) const;

  // every site of the outline is free and no via keep-out bars the master
  bool fits(int master, int row, int site, Orient orient) const;

  void write(std::ostream& out) const;
  // model, srow, band and mask records, without header and end
  void writeRecords(std::ostream& out) const;
  void writeBands(std::ostream& out) const;

 private:
  void buildRows();
  void cutAndMask();
  void buildBands();
  void buildKeepouts();
  void checkWidths() const;
  void markRect(const Rect& box, SiteState value, bool cut);
  const std::vector<LocalRect>& pinRects(int master, Orient orient, int layerSet) const;
  bool pinHeightMeets(int layerSet, bool flipped, Coord y0, Coord y1);

  const Snapshot& snapshot_;
  Coord rowHeight_ = 0, siteWidth_ = 0;
  Coord gridX_ = 0, rowY0_ = 0;
  int siteCount_ = 0;
  int site_ = -1;
  std::vector<RowLine> rows_;
  std::vector<std::vector<SiteState>> state_;
  std::vector<std::vector<std::pair<int, int>>> bandRuns_;  // per row: site lo, band
  std::vector<Band> bands_;
  std::vector<bool> inUse_;

  // via keep-outs
  struct ViaRef {
    Rect box;
    int layerSet;
  };
  std::vector<std::vector<bool>> layerSets_;  // by layer index
  std::vector<std::vector<ViaRef>> rowVias_;   // sorted by x0
  Coord widestVia_ = 0;
  Coord pinReach_ = 0;
  mutable std::vector<std::vector<std::vector<LocalRect>>> pinCache_;
  mutable std::vector<std::vector<bool>> pinCached_;
  std::vector<std::pair<bool, std::vector<std::pair<Coord, Coord>>>> pinHeights_;
};

LocalRect transformRect(const LocalRect& rect, Coord width, Coord height, Orient orient);

// blocks, pads and covers: anything that is not a row cell
bool macroLike(const Master& master);

// outline of a placed instance
Rect placedBox(const Inst& inst, const Master& master);

}  // namespace sdp
