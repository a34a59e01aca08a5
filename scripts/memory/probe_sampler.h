#include <pthread.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>
#include <unistd.h>

static FILE *sampler_output;
static int sampler_interval = 10;
static void (*sampler_columns)(FILE *);

static long resident_kb(void)
{
  long pages = 0;
  long resident = -1;
  FILE *statm = fopen("/proc/self/statm", "r");
  if (statm == NULL)
    return -1;
  if (fscanf(statm, "%ld %ld", &pages, &resident) != 2)
    resident = -1;
  fclose(statm);
  return resident < 0 ? -1 : resident * (sysconf(_SC_PAGESIZE) / 1024);
}

static void *sampler_loop(void *unused)
{
  struct timespec start;
  struct timespec now;
  (void)unused;
  clock_gettime(CLOCK_MONOTONIC, &start);
  for (;;) {
    clock_gettime(CLOCK_MONOTONIC, &now);
    fprintf(sampler_output, "%ld %ld", (long)(now.tv_sec - start.tv_sec), resident_kb());
    sampler_columns(sampler_output);
    fprintf(sampler_output, "\n");
    fflush(sampler_output);
    sleep(sampler_interval);
  }
  return NULL;
}

// sampling starts only in the process named by HEAP_PROBE_EXE, so wrappers are left alone
static void start_sampler(const char *name, const char *header, void (*columns)(FILE *))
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
    sampler_interval = atoi(getenv("HEAP_PROBE_INTERVAL"));
  snprintf(path, sizeof(path), "%s/%s.%d.txt", directory, name, (int)getpid());
  sampler_output = fopen(path, "w");
  if (sampler_output == NULL)
    return;
  fprintf(sampler_output, "seconds resident_kb %s\n", header);
  fflush(sampler_output);
  sampler_columns = columns;
  pthread_create(&thread, NULL, sampler_loop, NULL);
  pthread_detach(thread);
}
