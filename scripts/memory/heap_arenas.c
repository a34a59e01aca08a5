#define _GNU_SOURCE
#include <malloc.h>
#include <pthread.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>
#include <unistd.h>

static FILE *output;
static int interval = 10;

static long resident_kb(void)
{
  long pages = 0;
  long resident = 0;
  FILE *statm = fopen("/proc/self/statm", "r");
  if (statm == NULL)
    return -1;
  if (fscanf(statm, "%ld %ld", &pages, &resident) != 2)
    resident = -1;
  fclose(statm);
  return resident < 0 ? -1 : resident * (sysconf(_SC_PAGESIZE) / 1024);
}

static int arena_count(void)
{
  char *text = NULL;
  size_t size = 0;
  int count = 0;
  FILE *stream = open_memstream(&text, &size);
  if (stream == NULL)
    return -1;
  malloc_info(0, stream);
  fclose(stream);
  for (char *cursor = text; (cursor = strstr(cursor, "<heap nr=")) != NULL; cursor++)
    count++;
  free(text);
  return count;
}

static void *sample(void *unused)
{
  struct timespec start;
  struct timespec now;
  (void)unused;
  clock_gettime(CLOCK_MONOTONIC, &start);
  for (;;) {
    struct mallinfo2 info = mallinfo2();
    clock_gettime(CLOCK_MONOTONIC, &now);
    fprintf(output, "%ld %ld %zu %zu %zu %zu %d\n",
            (long)(now.tv_sec - start.tv_sec), resident_kb(),
            info.uordblks / 1024, info.fordblks / 1024, info.arena / 1024, info.hblkhd / 1024,
            arena_count());
    fflush(output);
    sleep(interval);
  }
  return NULL;
}

// sampling starts only in the process named by HEAP_PROBE_EXE, so wrappers are left alone
__attribute__((constructor)) static void start(void)
{
  const char *directory = getenv("HEAP_PROBE_DIR");
  const char *exe = getenv("HEAP_PROBE_EXE");
  char self[4096];
  char path[4200];
  pthread_t thread;
  ssize_t length = readlink("/proc/self/exe", self, sizeof(self) - 1);
  if (directory == NULL || exe == NULL || length <= 0)
    return;
  self[length] = '\0';
  if (strstr(self, exe) == NULL)
    return;
  if (getenv("HEAP_PROBE_INTERVAL") != NULL)
    interval = atoi(getenv("HEAP_PROBE_INTERVAL"));
  snprintf(path, sizeof(path), "%s/arenas.%d.txt", directory, (int)getpid());
  output = fopen(path, "w");
  if (output == NULL)
    return;
  fprintf(output, "seconds resident_kb in_use_kb free_in_heap_kb heap_kb mmapped_kb arenas\n");
  fflush(output);
  pthread_create(&thread, NULL, sample, NULL);
  pthread_detach(thread);
}
