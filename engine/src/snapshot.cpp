#include "snapshot.h"

#include <cctype>
#include <charconv>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <limits>
#include <string_view>
#include <tuple>

#include "error.h"

namespace sdp {

bool Master::physicalOnly() const {
  return masterClass == "CORE_WELLTAP" || masterClass == "CORE_SPACER" ||
         masterClass == "CORE_ANTENNACELL" ||
         masterClass.rfind("ENDCAP", 0) == 0;
}

const MasterPin* Master::pin(const std::string& pinName) const {
  auto found = pinIndex.find(pinName);
  return found == pinIndex.end() ? nullptr : &pins[found->second];
}

double Snapshot::param(const std::string& key, double fallback) const {
  auto found = params.find(key);
  if (found == params.end()) return fallback;
  char* end = nullptr;
  double value = std::strtod(found->second.c_str(), &end);
  if (end == found->second.c_str() || *end != '\0')
    throw Error(11, "param " + key + " has a value that is not a number: " +
                        found->second);
  return value;
}

static const char* const orientNames[] = {"N", "FN", "FS", "S",
                                          "E", "FE", "W", "FW"};

const char* orientName(Orient orient) {
  return orientNames[static_cast<int>(orient)];
}

bool parseOrient(const std::string& text, Orient& orient) {
  for (int i = 0; i < 8; ++i) {
    if (text == orientNames[i]) {
      orient = static_cast<Orient>(i);
      return true;
    }
  }
  return false;
}

namespace {

using Fields = std::vector<std::string_view>;

enum Record {
  Header,
  Design,
  Digest,
  Units,
  Grid,
  Die,
  Param,
  LibertyFile,
  LayerRecord,
  SiteRecord,
  RowRecord,
  BlockageRecord,
  MasterRecord,
  Mpin,
  Mrect,
  HaloRecord,
  InstRecord,
  PortRecord,
  NetRecord,
  Via,
  ClockRecord,
  SceneRecord,
  Slack,
  Islack,
  End
};

struct RecordKind {
  const char* name;
  int fields;  // including the keyword; 0 for a net
  int pass;    // records that name others wait for a later pass
};

const RecordKind recordKinds[] = {
    {"sdp-snapshot", 2, 0}, {"design", 2, 0}, {"digest", 2, 0},
    {"units", 2, 0},        {"grid", 2, 0},   {"die", 5, 0},
    {"param", 3, 0},        {"liberty", 4, 0}, {"layer", 4, 0},
    {"site", 6, 0},         {"row", 8, 1},    {"blockage", 6, 0},
    {"master", 7, 1},       {"mpin", 5, 2},   {"mrect", 8, 3},
    {"halo", 6, 3},         {"inst", 7, 2},   {"port", 6, 0},
    {"net", 0, 3},          {"via", 6, 1},    {"clock", 4, 0},
    {"scene", 5, 0},        {"slack", 7, 3},  {"islack", 4, 3},
    {"end", 1, 0},
};
constexpr int passCount = 4;

struct LineRef {
  size_t number;
  size_t begin;
  size_t end;
  int kind;
};

class Reader {
 public:
  explicit Reader(Snapshot& snapshot) : s_(snapshot) {}

  void read(const std::string& path);

 private:
  [[noreturn]] void fail(const std::string& message) const {
    throw Error(11, "line " + std::to_string(line_) + ": " + message);
  }
  void split(const LineRef& ref);
  void record(int kind);

  int64_t integer(size_t field) const;
  double time(size_t field) const;
  std::string text(size_t field) const { return std::string(fields_[field]); }
  int lookup(const std::unordered_map<std::string, int>& index, size_t field,
             const char* what) const;
  void once(bool& seen, const char* what) {
    if (seen) fail(std::string("second ") + what + " record");
    seen = true;
  }

  Snapshot& s_;
  std::string buffer_;
  Fields fields_;
  size_t line_ = 0;
  bool seenDesign_ = false, seenDigest_ = false, seenUnits_ = false,
       seenGrid_ = false, seenDie_ = false;
  std::unordered_map<std::string, int> siteIndex_;
  std::unordered_map<std::string, int> sceneIndex_;
  std::vector<std::tuple<size_t, int, double>> instSlack_;
};

void Reader::split(const LineRef& ref) {
  fields_.clear();
  line_ = ref.number;
  const char* data = buffer_.data();
  size_t start = ref.begin;
  for (size_t i = ref.begin; i <= ref.end; ++i) {
    if (i == ref.end || data[i] == ' ') {
      if (i == start) fail("empty field (two spaces, or a space at an end)");
      fields_.emplace_back(data + start, i - start);
      start = i + 1;
    }
  }
  for (size_t f = 1; f < fields_.size(); ++f) {
    std::string_view field = fields_[f];
    if (field[0] == '#')
      throw Error(13, "line " + std::to_string(line_) + ": name starts with #: " +
                          std::string(field));
    for (char c : field) {
      if (c == '\t' || c == '\r' || c == '\v' || c == '\f')
        throw Error(13, "line " + std::to_string(line_) +
                            ": white space inside a name");
    }
  }
}

int64_t Reader::integer(size_t field) const {
  std::string_view view = fields_[field];
  int64_t value = 0;
  auto [end, error] = std::from_chars(view.data(), view.data() + view.size(), value);
  if (error != std::errc() || end != view.data() + view.size())
    fail("not an integer: " + std::string(view));
  return value;
}

double Reader::time(size_t field) const {
  std::string_view view = fields_[field];
  if (view == "inf") return std::numeric_limits<double>::infinity();
  if (view == "-inf") return -std::numeric_limits<double>::infinity();
  size_t i = view[0] == '-' ? 1 : 0;
  bool digits = false, point = false;
  for (; i < view.size(); ++i) {
    if (view[i] >= '0' && view[i] <= '9') {
      digits = true;
    } else if (view[i] == '.' && !point) {
      point = true;
    } else {
      digits = false;
      break;
    }
  }
  if (!digits) fail("not a time: " + std::string(view));
  double value = 0;
  std::from_chars(view.data(), view.data() + view.size(), value);
  return value;
}

int Reader::lookup(const std::unordered_map<std::string, int>& index,
                   size_t field, const char* what) const {
  auto found = index.find(std::string(fields_[field]));
  if (found == index.end())
    fail(std::string("unknown ") + what + ": " + std::string(fields_[field]));
  return found->second;
}

template <typename T>
bool pick(std::string_view text, std::initializer_list<std::pair<const char*, T>> choices,
          T& value) {
  for (const auto& [name, choice] : choices) {
    if (text == name) {
      value = choice;
      return true;
    }
  }
  return false;
}

bool oneOf(std::string_view text, std::initializer_list<const char*> choices) {
  for (const char* choice : choices)
    if (text == choice) return true;
  return false;
}

void Reader::record(int kind) {
  auto addName = [&](std::unordered_map<std::string, int>& index, size_t count,
                     const char* what) {
    if (!index.emplace(text(1), static_cast<int>(count)).second)
      fail(std::string("second ") + what + " named " + text(1));
  };

  switch (kind) {
    case Design: {
      once(seenDesign_, "design");
      s_.design = text(1);
      break;
    }
    case Digest: {
      once(seenDigest_, "digest");
      for (char c : fields_[1])
        if (!std::isxdigit(static_cast<unsigned char>(c))) fail("digest is not hex");
      s_.digest = text(1);
      break;
    }
    case Units: {
      once(seenUnits_, "units");
      s_.units = integer(1);
      if (s_.units <= 0) fail("units must be positive");
      break;
    }
    case Grid: {
      once(seenGrid_, "grid");
      s_.grid = integer(1);
      if (s_.grid <= 0) fail("grid must be positive");
      break;
    }
    case Die: {
      once(seenDie_, "die");
      s_.die = {integer(1), integer(2), integer(3), integer(4)};
      break;
    }
    case Param: {
      s_.params[text(1)] = text(2);
      break;
    }
    case LibertyFile: {
      if (!oneOf(fields_[2], {"slow", "fast"})) fail("liberty role must be slow or fast");
      s_.liberty.push_back({text(1), text(2), text(3)});
      break;
    }
    case LayerRecord: {
      if (!oneOf(fields_[3], {"routing", "cut", "other"}))
        fail("unknown layer type: " + text(3));
      addName(s_.layerIndex, s_.layers.size(), "layer");
      s_.layers.push_back({text(1), static_cast<int>(integer(2)), text(3)});
      break;
    }
    case SiteRecord: {
      Site site{text(1), integer(2), integer(3), text(4), text(5)};
      if (site.width <= 0 || site.height <= 0) fail("site size must be positive");
      addName(siteIndex_, s_.sites.size(), "site");
      s_.sites.push_back(site);
      break;
    }
    case RowRecord: {
      Row row;
      row.name = text(1);
      row.site = text(2);
      lookup(siteIndex_, 2, "site");
      row.x = integer(3);
      row.y = integer(4);
      row.orientText = text(5);
      if (!parseOrient(row.orientText, row.orient)) row.orient = Orient::N;
      row.count = static_cast<int>(integer(6));
      row.step = integer(7);
      if (row.count <= 0 || row.step <= 0) fail("row site count and step must be positive");
      s_.rows.push_back(row);
      break;
    }
    case BlockageRecord: {
      Blockage blockage;
      blockage.box = {integer(1), integer(2), integer(3), integer(4)};
      if (fields_[5] == "hard") {
        blockage.hard = true;
      } else if (fields_[5] == "soft") {
        blockage.hard = false;
      } else {
        fail("blockage kind must be hard or soft");
      }
      s_.blockages.push_back(blockage);
      break;
    }
    case MasterRecord: {
      Master master;
      master.name = text(1);
      master.masterClass = text(2);
      master.width = integer(3);
      master.height = integer(4);
      master.symmetry = text(5);
      master.site = text(6);
      if (master.width < 0 || master.height < 0) fail("negative master size");
      if (master.site != "-") lookup(siteIndex_, 6, "site");
      addName(s_.masterIndex, s_.masters.size(), "master");
      s_.masters.push_back(std::move(master));
      break;
    }
    case Mpin: {
      Master& master = s_.masters[lookup(s_.masterIndex, 1, "master")];
      MasterPin pin;
      pin.name = text(2);
      if (!pick<Direction>(fields_[3], {{"input", Direction::Input},
                                        {"output", Direction::Output},
                                        {"inout", Direction::Inout}},
                           pin.direction))
        fail("unknown pin direction: " + text(3));
      if (!oneOf(fields_[4], {"signal", "clock", "power", "ground", "analog"}))
        fail("unknown pin use: " + text(4));
      pin.use = text(4);
      if (!master.pinIndex.emplace(pin.name, static_cast<int>(master.pins.size())).second)
        fail("second pin " + pin.name + " on master " + master.name);
      master.pins.push_back(std::move(pin));
      break;
    }
    case Mrect: {
      Master& master = s_.masters[lookup(s_.masterIndex, 1, "master")];
      auto found = master.pinIndex.find(text(2));
      if (found == master.pinIndex.end()) fail("unknown pin " + text(2) + " on " + master.name);
      lookup(s_.layerIndex, 3, "layer");
      master.pins[found->second].shapes.push_back(
          {text(3), {integer(4), integer(5), integer(6), integer(7)}});
      break;
    }
    case HaloRecord: {
      Inst& inst = s_.insts[lookup(s_.instIndex, 1, "instance")];
      inst.halo = {integer(2), integer(3), integer(4), integer(5)};
      inst.hasHalo = true;
      break;
    }
    case InstRecord: {
      Inst inst;
      inst.name = text(1);
      inst.master = lookup(s_.masterIndex, 2, "master");
      inst.x = integer(3);
      inst.y = integer(4);
      if (!parseOrient(text(5), inst.orient)) fail("unknown orientation: " + text(5));
      if (!pick<Status>(fields_[6], {{"unplaced", Status::Unplaced},
                                     {"placed", Status::Placed},
                                     {"fixed", Status::Fixed},
                                     {"firm", Status::Firm},
                                     {"locked", Status::Locked},
                                     {"cover", Status::Cover}},
                        inst.status))
        fail("unknown placement status: " + text(6));
      addName(s_.instIndex, s_.insts.size(), "instance");
      s_.insts.push_back(std::move(inst));
      break;
    }
    case PortRecord: {
      Port port;
      port.name = text(1);
      if (!pick<Direction>(fields_[2], {{"input", Direction::Input},
                                        {"output", Direction::Output},
                                        {"inout", Direction::Inout}},
                           port.direction))
        fail("unknown port direction: " + text(2));
      port.x = integer(3);
      port.y = integer(4);
      std::string_view side = fields_[5];
      if (side.size() != 1 || std::strchr("NSEW-", side[0]) == nullptr)
        fail("port side must be N, S, E, W or -");
      port.side = side[0];
      addName(s_.portIndex, s_.ports.size(), "port");
      s_.ports.push_back(std::move(port));
      break;
    }
    case NetRecord: {
      if (fields_.size() < 3 || fields_.size() % 2 == 0)
        fail("net needs a name, a type and pairs of instance and pin");
      Net net;
      net.name = text(1);
      if (!oneOf(fields_[2], {"signal", "clock", "reset", "power", "ground", "tieoff",
                              "scan", "analog"}))
        fail("unknown net type: " + text(2));
      net.sigType = text(2);
      net.terms.reserve((fields_.size() - 3) / 2);
      for (size_t f = 3; f < fields_.size(); f += 2) {
        Term term;
        if (fields_[f] == "-") {
          term.port = lookup(s_.portIndex, f + 1, "port");
        } else {
          term.inst = lookup(s_.instIndex, f, "instance");
          term.pin = text(f + 1);
          const Master& master = s_.masters[s_.insts[term.inst].master];
          if (!master.pin(term.pin))
            fail("master " + master.name + " has no pin " + term.pin);
        }
        net.terms.push_back(std::move(term));
      }
      addName(s_.netIndex, s_.nets.size(), "net");
      s_.nets.push_back(std::move(net));
      break;
    }
    case Via: {
      PowerVia via;
      via.box = {integer(1), integer(2), integer(3), integer(4)};
      std::string_view layers = fields_[5];
      size_t start = 0;
      while (start <= layers.size()) {
        size_t plus = layers.find('+', start);
        if (plus == std::string_view::npos) plus = layers.size();
        std::string layer(layers.substr(start, plus - start));
        if (!s_.layerIndex.count(layer)) fail("unknown layer in via: " + layer);
        via.layers.push_back(layer);
        start = plus + 1;
      }
      s_.vias.push_back(std::move(via));
      break;
    }
    case ClockRecord: {
      Clock clock{text(1), text(2), time(3)};
      if (!(clock.period > 0) || std::isinf(clock.period))
        fail("clock period must be positive");
      s_.clocks.push_back(clock);
      break;
    }
    case SceneRecord: {
      if (!oneOf(fields_[4], {"slow", "fast"})) fail("scene role must be slow or fast");
      addName(sceneIndex_, s_.scenes.size(), "scene");
      s_.scenes.push_back({text(1), text(2), text(3), text(4)});
      break;
    }
    case Slack: {
      EndpointSlack slack;
      slack.scene = lookup(sceneIndex_, 1, "scene");
      if (fields_[2] == "-") {
        slack.port = lookup(s_.portIndex, 3, "port");
      } else {
        slack.inst = lookup(s_.instIndex, 2, "instance");
        slack.pin = text(3);
        const Master& master = s_.masters[s_.insts[slack.inst].master];
        if (!master.pin(slack.pin))
          fail("master " + master.name + " has no pin " + slack.pin);
      }
      slack.setup = time(4);
      slack.hold = time(5);
      slack.clock = text(6);
      s_.endpoints.push_back(std::move(slack));
      break;
    }
    case Islack: {
      int scene = lookup(sceneIndex_, 1, "scene");
      int inst = lookup(s_.instIndex, 2, "instance");
      instSlack_.emplace_back(scene, inst, time(3));
      break;
    }
    default:
      break;
  }
}

void Reader::read(const std::string& path) {
  FILE* file = std::fopen(path.c_str(), "rb");
  if (!file) throw Error(11, "cannot open snapshot " + path);
  char chunk[1 << 16];
  size_t got;
  while ((got = std::fread(chunk, 1, sizeof chunk, file)) > 0) buffer_.append(chunk, got);
  bool failed = std::ferror(file);
  std::fclose(file);
  if (failed) throw Error(11, "cannot read snapshot " + path);

  std::unordered_map<std::string_view, int> kindOf;
  for (size_t k = 0; k < std::size(recordKinds); ++k)
    kindOf.emplace(recordKinds[k].name, static_cast<int>(k));

  // index lines by pass
  std::vector<std::vector<LineRef>> passes(passCount);
  size_t pos = 0;
  size_t number = 0;
  bool ended = false;
  while (pos < buffer_.size()) {
    size_t end = buffer_.find('\n', pos);
    if (end == std::string::npos) end = buffer_.size();
    LineRef ref{++number, pos, end, -1};
    pos = end + 1;
    line_ = ref.number;
    if (ended) fail("record after end");
    if (ref.begin == ref.end) fail("empty line");
    size_t space = buffer_.find(' ', ref.begin);
    if (space == std::string::npos || space > ref.end) space = ref.end;
    std::string_view keyword(buffer_.data() + ref.begin, space - ref.begin);
    auto found = kindOf.find(keyword);
    if (found != kindOf.end()) ref.kind = found->second;
    if (ref.kind < 0) fail("unknown record: " + std::string(keyword));
    split(ref);
    int fields = recordKinds[ref.kind].fields;
    if (fields > 0 && static_cast<int>(fields_.size()) != fields)
      fail(std::string(keyword) + " has " + std::to_string(fields_.size() - 1) +
           " fields, expected " + std::to_string(fields - 1));
    if (number == 1) {
      if (keyword != "sdp-snapshot") fail("first line must be sdp-snapshot 1");
      if (fields_[1] != "1") fail("unsupported snapshot version " + text(1));
      continue;
    }
    if (keyword == "sdp-snapshot") fail("sdp-snapshot is only the first line");
    if (keyword == "end") {
      ended = true;
      continue;
    }
    passes[recordKinds[ref.kind].pass].push_back(ref);
  }
  if (number == 0) throw Error(11, "line 1: empty snapshot");
  if (!ended) {
    line_ = number;
    fail("no end record, the snapshot is truncated");
  }

  for (const auto& pass : passes) {
    for (const LineRef& ref : pass) {
      split(ref);
      record(ref.kind);
    }
  }

  s_.instSlack.assign(s_.scenes.size(),
                      std::vector<double>(s_.insts.size(),
                                          std::numeric_limits<double>::infinity()));
  for (const auto& [scene, inst, slack] : instSlack_) s_.instSlack[scene][inst] = slack;
}

}  // namespace

Snapshot readSnapshot(const std::string& path) {
  Snapshot snapshot;
  Reader reader(snapshot);
  reader.read(path);
  return snapshot;
}

}  // namespace sdp
