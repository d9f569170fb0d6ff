#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "expect.h"
#include "extract.h"
#include "liberty.h"
#include "snapshot.h"

using namespace sdp;

namespace {

struct CellType {
  std::vector<std::string> inputs;
  std::string function;  // of Y; empty for the flop
};

const std::map<std::string, CellType> cellTypes = {
    {"INV", {{"A"}, "!A"}},
    {"BUF", {{"A"}, "A"}},
    {"AND2", {{"A", "B"}, "A&B"}},
    {"AND3", {{"A", "B", "C"}, "A&B&C"}},
    {"OR2", {{"A", "B"}, "A|B"}},
    {"OR3", {{"A", "B", "C"}, "A|B|C"}},
    {"NOR3", {{"A", "B", "C"}, "!(A|B|C)"}},
    {"NAND2", {{"A", "B"}, "!(A&B)"}},
    {"AO21", {{"A1", "A2", "B"}, "(A1&A2)|B"}},
    {"AO22", {{"A1", "A2", "B1", "B2"}, "(A1&A2)|(B1&B2)"}},
    {"DFF", {{"CLK", "D"}, ""}},
};

std::string liberty() {
  std::ostringstream text;
  text << "library (unit) {\n";
  for (auto& [name, type] : cellTypes) {
    text << "  cell (" << name << ") {\n    area : 1;\n";
    if (type.function.empty()) {
      text << "    ff (IQ, IQN) { clocked_on : \"CLK\"; next_state : \"D\"; }\n"
           << "    pin (CLK) { direction : input; clock : true; }\n"
           << "    pin (D) { direction : input; }\n"
           << "    pin (Q) { direction : output; function : \"IQ\"; }\n";
    } else {
      for (auto& input : type.inputs) text << "    pin (" << input << ") { direction : input; }\n";
      text << "    pin (Y) { direction : output; function : \"" << type.function << "\"; }\n";
    }
    text << "  }\n";
  }
  text << "}\n";
  return text.str();
}

// a netlist written as snapshot records, every cell one site wide and in a row
class Builder {
 public:
  void gate(const std::string& name, const std::string& type, std::vector<std::string> inputs,
            const std::string& output) {
    const CellType& cell = cellTypes.at(type);
    insts_.push_back({name, type});
    for (size_t i = 0; i < inputs.size(); ++i) pins_[inputs[i]].push_back(name + " " + cell.inputs[i]);
    pins_[output].push_back(name + (type == "DFF" ? " Q" : " Y"));
  }
  void flop(const std::string& name, const std::string& d, const std::string& q) { gate(name, "DFF", {"clk", d}, q); }
  void port(const std::string& name, bool input, const std::string& net) {
    ports_.push_back({name, input});
    pins_[net].push_back("- " + name);
  }

  std::string snapshot(const std::string& libertyPath) const {
    std::ostringstream text;
    text << "sdp-snapshot 1\ndesign unit\ndigest 0\nunits 1000\ngrid 1\ndie 0 0 200000 200000\n"
         << "param cone_depth 12\nparam min_width 4\n"
         << "liberty slow slow " << libertyPath << "\n"
         << "layer M1 0 routing\nsite core 54 270 CORE Y\n";
    for (int row = 0; row < 100; ++row)
      text << "row r" << row << " core 0 " << row * 270 << ' ' << (row % 2 ? "FS" : "N") << " 3000 54\n";
    for (auto& [name, type] : cellTypes) {
      text << "master " << name << " CORE 54 270 Y core\n";
      for (auto& input : type.inputs) text << "mpin " << name << ' ' << input << " input signal\n";
      text << "mpin " << name << (type.function.empty() ? " Q" : " Y") << " output signal\n";
    }
    for (size_t i = 0; i < insts_.size(); ++i)
      text << "inst " << insts_[i].first << ' ' << insts_[i].second << ' ' << (i % 2000) * 54 << ' '
           << (i / 2000) * 270 << " N placed\n";
    for (auto& [name, input] : ports_) text << "port " << name << (input ? " input" : " output") << " 0 0 W\n";
    for (auto& [net, pins] : pins_) {
      text << "net " << net << (net == "clk" ? " clock" : " signal");
      for (auto& pin : pins) text << ' ' << pin;
      text << '\n';
    }
    text << "end\n";
    return text.str();
  }

 private:
  std::vector<std::pair<std::string, std::string>> insts_;
  std::vector<std::pair<std::string, bool>> ports_;
  std::map<std::string, std::vector<std::string>> pins_;
};

std::string bitName(const std::string& bus, int index) { return bus + "_" + std::to_string(index); }

// Two register files of four 8-bit entries share the write data, the write
// address and its decoder, and differ only in the command that writes them.
// Writes sit behind a range check on the upper address bits, so random
// values almost never load an entry. Entries 1 and 2 split the write
// condition the way ASAP7 synthesis does: the hold input of the AO21 is an
// OR of address literals and a separately built command term, so no single
// net holds the flop alone but the address bits.
Builder twoRegisterFiles() {
  Builder b;
  b.port("clk", true, "clk");
  for (int i = 0; i < 8; ++i) {
    b.port(bitName("wd_in", i), true, bitName("wd_in", i));
    b.flop(bitName("wdr", i), bitName("wd_in", i), bitName("wd", i));
    b.port(bitName("addr_in", i), true, bitName("addr_in", i));
    b.flop(bitName("addrr", i), bitName("addr_in", i), bitName("a", i));
    b.gate(bitName("addrinv", i), "INV", {bitName("a", i)}, bitName("na", i));
  }
  for (int i = 0; i < 3; ++i) {
    b.port(bitName("cmd_in", i), true, bitName("cmd_in", i));
    b.flop(bitName("cmdr", i), bitName("cmd_in", i), bitName("c", i));
    b.gate(bitName("cmdinv", i), "INV", {bitName("c", i)}, bitName("nc", i));
  }
  for (int i = 0; i < 2; ++i) {
    b.port(bitName("raddr_in", i), true, bitName("raddr_in", i));
    b.flop(bitName("raddrr", i), bitName("raddr_in", i), bitName("r", i));
    b.gate(bitName("raddrinv", i), "INV", {bitName("r", i)}, bitName("nr", i));
  }
  b.gate("range_lo", "NOR3", {"a_2", "a_3", "a_4"}, "range_lo");
  b.gate("range_hi", "NOR3", {"a_5", "a_6", "a_7"}, "range_hi");
  b.gate("range", "AND2", {"range_lo", "range_hi"}, "inrange");
  const char* literal[4][2] = {{"na_0", "na_1"}, {"a_0", "na_1"}, {"na_0", "a_1"}, {"a_0", "a_1"}};
  const char* readLiteral[4][2] = {{"nr_0", "nr_1"}, {"r_0", "nr_1"}, {"nr_0", "r_1"}, {"r_0", "r_1"}};
  for (int j = 0; j < 4; ++j) {
    b.gate(bitName("dec", j), "AND2", {literal[j][0], literal[j][1]}, bitName("dec", j));
    b.gate(bitName("rdec", j), "AND2", {readLiteral[j][0], readLiteral[j][1]}, bitName("rsel", j));
  }

  // commands 3'b101 and 3'b110
  const char* command[2][3] = {{"c_0", "nc_1", "c_2"}, {"nc_0", "c_1", "c_2"}};
  for (int f = 0; f < 2; ++f) {
    std::string file = "f" + std::to_string(f);
    b.gate(file + "_cmd", "AND3", {command[f][0], command[f][1], command[f][2]}, file + "_is");
    b.gate(file + "_we", "AND2", {"inrange", file + "_is"}, file + "_we");
    b.gate(file + "_nwe", "NAND2", {"inrange", file + "_is"}, file + "_nwe");
    for (int j = 0; j < 4; ++j) {
      std::string entry = file + "_e" + std::to_string(j);
      b.gate(entry + "_en", "AND2", {bitName("dec", j), file + "_we"}, entry + "_en");
      bool split = j == 1 || j == 2;
      if (split) {
        b.gate(entry + "_hold", "OR3", {literal[j][0] == std::string("na_0") ? "a_0" : "na_0",
                                        literal[j][1] == std::string("na_1") ? "a_1" : "na_1",
                                        file + "_nwe"},
               entry + "_hold");
      } else {
        b.gate(entry + "_hold", "INV", {entry + "_en"}, entry + "_hold");
      }
      for (int k = 0; k < 8; ++k) {
        std::string bit = entry + "_" + std::to_string(k);
        b.gate(bit + "_load", "AND2", {bitName("wd", k), entry + "_en"}, bit + "_load");
        b.gate(bit + "_next", "AO21", {bit + "_q", entry + "_hold", bit + "_load"}, bit + "_d");
        b.flop(bit + "_reg", bit + "_d", bit + "_q");
      }
    }
    for (int k = 0; k < 8; ++k) {
      std::string bit = file + "_" + std::to_string(k);
      auto q = [&](int j) { return file + "_e" + std::to_string(j) + "_" + std::to_string(k) + "_q"; };
      b.gate(bit + "_m01", "AO22", {"rsel_0", q(0), "rsel_1", q(1)}, bit + "_m01");
      b.gate(bit + "_m23", "AO22", {"rsel_2", q(2), "rsel_3", q(3)}, bit + "_m23");
      b.gate(bit + "_mux", "OR2", {bit + "_m01", bit + "_m23"}, bit + "_read");
      b.flop(bit + "_rdr", bit + "_read", bit + "_rd");
      b.port(file + "_rd_" + std::to_string(k), false, bit + "_rd");
    }
  }
  return b;
}

void entriesAreWords(const std::string& dir) {
  std::string libertyPath = dir + "/unit.lib";
  std::string snapshotPath = dir + "/regfiles.txt";
  std::ofstream(libertyPath) << liberty();
  std::ofstream(snapshotPath) << twoRegisterFiles().snapshot(libertyPath);
  Snapshot snapshot = readSnapshot(snapshotPath);
  Liberty lib = readLiberty(snapshot);
  Extraction extraction = extract(snapshot, lib);

  std::map<std::string, const Word*> wordOf;
  for (const Word& word : extraction.words)
    for (const Bit& bit : word.bits)
      if (bit.inst >= 0) wordOf[snapshot.insts[bit.inst].name] = &word;
  for (int f = 0; f < 2; ++f) {
    for (int j = 0; j < 4; ++j) {
      std::string entry = "f" + std::to_string(f) + "_e" + std::to_string(j);
      auto found = wordOf.find(entry + "_0_reg");
      if (found == wordOf.end()) {
        expect(false, entry + " bit 0 is in no word");
        continue;
      }
      const Word& word = *found->second;
      std::vector<std::string> bits;
      for (const Bit& bit : word.bits) bits.push_back(bit.inst >= 0 ? snapshot.insts[bit.inst].name : "-");
      std::vector<std::string> want;
      for (int k = 0; k < 8; ++k) want.push_back(entry + "_" + std::to_string(k) + "_reg");
      std::string got;
      for (auto& bit : bits) got += bit + " ";
      expect(std::set<std::string>(bits.begin(), bits.end()) == std::set<std::string>(want.begin(), want.end()),
             entry + " is one word of its 8 bits, got " + got);
      expect(bits == want, entry + " in bit order, got " + got);
    }
  }

  // the write decoder and the command bits steer the entries and are never data
  std::set<std::string> controls;
  for (const ControlNet& control : extraction.controls)
    if (control.kind == ControlKind::Enable) controls.insert(snapshot.nets[control.net].name);
  expect(controls.count("dec_0") && controls.count("f0_we"), "write decoder nets are enable controls");
  for (int k = 0; k < 8; ++k)
    expect(!controls.count(bitName("wd", k)) && !controls.count("f0_e0_" + std::to_string(k) + "_q"),
           "write data and entry bits are data");
}

}  // namespace

int main() {
  const char* temp = std::getenv("TMPDIR");
  std::string pattern = std::string(temp ? temp : "/tmp") + "/sdp-extraction-XXXXXX";
  std::vector<char> dir(pattern.begin(), pattern.end());
  dir.push_back('\0');
  if (!mkdtemp(dir.data())) {
    std::printf("FAIL: cannot make a folder from %s\n", pattern.c_str());
    return 1;
  }
  entriesAreWords(dir.data());
  std::filesystem::remove_all(dir.data());
  if (failures) {
    std::printf("extraction_test: %d failed\n", failures);
    return 1;
  }
  std::printf("extraction_test: passed\n");
  return 0;
}
