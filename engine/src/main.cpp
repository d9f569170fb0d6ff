#include <cstring>
#include <exception>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>

#include "error.h"
#include "extract.h"
#include "hold.h"
#include "liberty.h"
#include "plan.h"
#include "select.h"
#include "site.h"
#include "snapshot.h"

namespace {

const char* const usage =
    "usage: sdp-engine sites|extract|plan SNAPSHOT [-o FILE] | sdp-engine session SNAPSHOT";

void run(const std::string& command, const std::string& input, std::ostream& out) {
  sdp::Snapshot snapshot = sdp::readSnapshot(input);
  sdp::SiteModel sites(snapshot);
  if (command == "sites") {
    sites.write(out);
    return;
  }

  sdp::Settings settings = sdp::readSettings(snapshot);
  sdp::Liberty liberty = sdp::readLiberty(snapshot);
  sdp::Extraction extraction = sdp::extract(snapshot, liberty);
  if (command == "extract") {
    out << "sdp-extract 1\n";
    sdp::writeExtractionRecords(out, snapshot, extraction);
    out << "end\n";
    return;
  }

  std::vector<int> holdSites = sdp::holdReserve(sites, liberty, settings);
  sdp::Plan plan = sdp::makePlan(sites, extraction, settings, holdSites);
  sdp::writePlan(out, sites, extraction, plan);
}

// each answer is written whole, so that an error never leaves half of one
void session(const std::string& input) {
  sdp::Snapshot snapshot = sdp::readSnapshot(input);
  sdp::SiteModel sites(snapshot);
  sdp::Settings settings = sdp::readSettings(snapshot);
  sdp::Liberty liberty = sdp::readLiberty(snapshot);
  sdp::Extraction extraction = sdp::extract(snapshot, liberty);
  std::vector<int> holdSites = sdp::holdReserve(sites, liberty, settings);
  sdp::Planner planner(sites, extraction, settings, holdSites);

  auto send = [](const std::string& text) {
    std::cout << text;
    std::cout.flush();
    if (!std::cout) throw sdp::Error(14, "cannot write standard output");
  };
  std::ostringstream prologue;
  planner.writePrologue(prologue);
  prologue << "ready\n";
  send(prologue.str());

  std::string line;
  while (std::getline(std::cin, line)) {
    if (!line.empty() && line.back() == '\r') line.pop_back();
    if (line.empty()) continue;
    std::ostringstream answer;
    if (line == "next") {
      if (planner.done() && !planner.pending()) {
        answer << "done\n";
      } else {
        planner.writeStructure(answer, planner.next());
      }
    } else if (line == "keep") {
      planner.keep();
      answer << "ok\n";
    } else if (line == "undo") {
      planner.undo();
      answer << "ok\n";
    } else if (line == "quit") {
      return;
    } else {
      throw sdp::Error(7, "unknown session command '" + line + "'");
    }
    answer << "end\n";
    send(answer.str());
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string command = argc > 1 ? argv[1] : "";
  if (command == "session" && argc == 3) {
    try {
      session(argv[2]);
    } catch (const sdp::Error& error) {
      std::cout << "error " << error.text() << '\n';
      std::cerr << "sdp-engine: " << error.text() << '\n';
      return 2;
    } catch (const std::exception& error) {
      std::cout << "error SDP-007: " << error.what() << '\n';
      std::cerr << "sdp-engine: SDP-007: " << error.what() << '\n';
      return 2;
    }
    return 0;
  }

  bool known = command == "sites" || command == "extract" || command == "plan";
  bool withFile = argc == 5 && std::strcmp(argv[3], "-o") == 0;
  if (!known || (argc != 3 && !withFile)) {
    std::cerr << "sdp-engine: SDP-007: " << usage << '\n';
    return 2;
  }

  // output is written only once the whole result is ready
  try {
    std::ostringstream out;
    run(command, argv[2], out);
    if (withFile) {
      std::ofstream file(argv[4], std::ios::binary);
      file << out.str();
      file.close();
      if (!file) throw sdp::Error(14, std::string("cannot write ") + argv[4]);
    } else {
      std::cout << out.str();
      std::cout.flush();
      if (!std::cout) throw sdp::Error(14, "cannot write standard output");
    }
  } catch (const sdp::Error& error) {
    std::cerr << "sdp-engine: " << error.text() << '\n';
    return 2;
  } catch (const std::exception& error) {
    std::cerr << "sdp-engine: SDP-007: " << error.what() << '\n';
    return 2;
  }
  return 0;
}
