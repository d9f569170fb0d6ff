#pragma once

#include <ostream>
#include <string>
#include <vector>

#include "snapshot.h"

namespace sdp {

class Liberty;

enum class ControlKind { Clock, Reset, Enable, Select };
enum class WordKind { Register, Macro, Port, Arith };
enum class OrderedBy { Pin, Support, Cone, Carry, Propagated, Placement };

struct ControlNet {
  int net = -1;
  ControlKind kind = ControlKind::Clock;
};

// a bit is an instance pin, or a top-level port when inst < 0
struct Bit {
  int inst = -1;
  std::string pin;
  int port = -1;
};

struct Word {
  int id = 0;
  WordKind kind = WordKind::Register;
  OrderedBy orderedBy = OrderedBy::Placement;
  std::vector<Bit> bits;  // index 0 is least significant
};

struct SliceCell {
  int inst = -1;
  int bit = 0;
  int stage = 0;
};

struct Datapath {
  int id = 0;
  int structure = 0;
  int lane = 0;
  int width = 0;
  int cells = 0;
  double assigned = 0;
  double regularity = 0;
  int anchor = -1;  // macro instance, or -1
  std::vector<int> members;
  std::vector<int> boundaries;
  std::vector<SliceCell> slices;
  std::vector<int> shared;
};

struct Extraction {
  std::vector<ControlNet> controls;
  std::vector<Word> words;
  std::vector<Datapath> datapaths;
};

Extraction extract(const Snapshot& snapshot, const Liberty& liberty);

// writes the extraction records of the specification, without header and end
void writeExtractionRecords(std::ostream& out, const Snapshot& snapshot,
                            const Extraction& extraction);

const char* wordKindName(WordKind kind);
const char* orderedByName(OrderedBy order);
const char* controlKindName(ControlKind kind);

}  // namespace sdp
