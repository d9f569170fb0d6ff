#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

namespace sdp {

using Coord = int64_t;

struct Rect {
  Coord x0 = 0, y0 = 0, x1 = 0, y1 = 0;
  bool overlaps(const Rect& other) const {
    return x0 < other.x1 && other.x0 < x1 && y0 < other.y1 && other.y0 < y1;
  }
};

enum class Orient { N, FN, FS, S, E, FE, W, FW };
enum class Status { Unplaced, Placed, Fixed, Firm, Locked, Cover };
enum class Direction { Input, Output, Inout };

struct Layer {
  std::string name;
  int index = 0;
  std::string type;
};

struct Site {
  std::string name;
  Coord width = 0, height = 0;
  std::string siteClass;
  std::string symmetry;
};

struct Row {
  std::string name;
  std::string site;
  Coord x = 0, y = 0;
  Orient orient = Orient::N;
  std::string orientText;
  int count = 0;
  Coord step = 0;
};

struct Blockage {
  Rect box;
  bool hard = true;
};

struct PinShape {
  std::string layer;
  Rect box;
};

struct MasterPin {
  std::string name;
  Direction direction = Direction::Input;
  std::string use;
  std::vector<PinShape> shapes;
};

struct Master {
  std::string name;
  std::string masterClass;
  Coord width = 0, height = 0;
  std::string symmetry;
  std::string site;
  std::vector<MasterPin> pins;
  std::unordered_map<std::string, int> pinIndex;

  bool physicalOnly() const;
  bool isBlock() const { return masterClass.rfind("BLOCK", 0) == 0; }
  const MasterPin* pin(const std::string& pinName) const;
};

struct Halo {
  Coord left = 0, bottom = 0, right = 0, top = 0;
};

struct Inst {
  std::string name;
  int master = -1;
  Coord x = 0, y = 0;
  Orient orient = Orient::N;
  Status status = Status::Placed;
  Halo halo;
  bool hasHalo = false;
};

struct Port {
  std::string name;
  Direction direction = Direction::Input;
  Coord x = 0, y = 0;
  char side = '-';
};

// a terminal is an instance pin, or a top-level port when inst < 0
struct Term {
  int inst = -1;
  std::string pin;
  int port = -1;
};

struct Net {
  std::string name;
  std::string sigType;
  std::vector<Term> terms;
};

struct PowerVia {
  Rect box;
  std::vector<std::string> layers;
};

struct Clock {
  std::string mode;
  std::string name;
  double period = 0;
};

struct Scene {
  std::string name;
  std::string mode;
  std::string corner;
  std::string role;
};

struct EndpointSlack {
  int scene = -1;
  int inst = -1;
  std::string pin;
  int port = -1;
  double setup = 0;
  double hold = 0;
  std::string clock;
};

struct LibertyRef {
  std::string corner;
  std::string role;
  std::string path;
};

struct Snapshot {
  std::string design;
  std::string digest;
  Coord units = 1000;
  Coord grid = 1;
  Rect die;
  std::map<std::string, std::string> params;
  std::vector<LibertyRef> liberty;
  std::vector<Layer> layers;
  std::vector<Site> sites;
  std::vector<Row> rows;
  std::vector<Blockage> blockages;
  std::vector<Master> masters;
  std::vector<Inst> insts;
  std::vector<Port> ports;
  std::vector<Net> nets;
  std::vector<PowerVia> vias;
  std::vector<Clock> clocks;
  std::vector<Scene> scenes;
  std::vector<EndpointSlack> endpoints;
  // worst setup slack through each instance, by scene then instance
  std::vector<std::vector<double>> instSlack;

  std::unordered_map<std::string, int> masterIndex;
  std::unordered_map<std::string, int> instIndex;
  std::unordered_map<std::string, int> portIndex;
  std::unordered_map<std::string, int> netIndex;
  std::unordered_map<std::string, int> layerIndex;

  double param(const std::string& key, double fallback) const;
};

// reads a snapshot file; throws sdp::Error (SDP-011, SDP-013) on bad input
Snapshot readSnapshot(const std::string& path);

const char* orientName(Orient orient);
bool parseOrient(const std::string& text, Orient& orient);

}  // namespace sdp
