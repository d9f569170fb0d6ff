#pragma once

#include <stdexcept>
#include <string>

namespace sdp {

// code is the number of an SDP-NNN error in the specification
class Error : public std::runtime_error {
 public:
  Error(int code, const std::string& message)
      : std::runtime_error(message), code_(code) {}
  int code() const { return code_; }
  std::string text() const;

 private:
  int code_;
};

}  // namespace sdp
