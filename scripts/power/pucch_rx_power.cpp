#include <memory>
#include <string>

#include "Vpucch_rx_power.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vpucch_rx_power>(context.get(), "");

  std::string folder = ".";
  const char* match = context->commandArgsPlusMatch("activity=");
  if (match[0]) {
    folder = std::string(match).substr(std::string("+activity=").size());
  }
  const char* names[] = {"", "idle", "load"};

  auto dump = std::make_unique<VerilatedVcdC>();
  top->trace(dump.get(), 99);
  int window = 0;

  while (!context->gotFinish()) {
    top->eval();

    // one dump file per window, written only while the window is open
    if (top->window != window) {
      if (window != 0) {
        dump->dump(context->time());
        dump->close();
        VL_PRINTF("activity %s closed at %llu ps\n", names[window],
                  static_cast<unsigned long long>(context->time()));
      }
      window = top->window;
      if (window != 0) {
        std::string file = folder + "/" + names[window] + ".vcd";
        dump->open(file.c_str());
        VL_PRINTF("activity %s opened at %llu ps\n", names[window],
                  static_cast<unsigned long long>(context->time()));
      }
    }
    if (window != 0) {
      dump->dump(context->time());
    }

    if (!top->eventsPending()) {
      break;
    }
    context->time(top->nextTimeSlot());
  }

  if (window != 0) {
    dump->close();
    VL_PRINTF("activity %s still open at the end\n", names[window]);
  }
  top->final();
  return 0;
}
