// Bench exit status

#include <cstdio>
#include <cstdlib>

// Flush the log before leaving, because std::exit skips the simulator's own shutdown.
extern "C" void rate_exit(int status) {
    std::fflush(stdout);
    std::fflush(stderr);
    std::exit(status);
}
