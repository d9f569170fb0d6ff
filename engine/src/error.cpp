#include "error.h"

#include <cstdio>

namespace sdp {

std::string Error::text() const {
  char code[16];
  std::snprintf(code, sizeof code, "SDP-%03d: ", code_);
  return code + std::string(what());
}

}  // namespace sdp
