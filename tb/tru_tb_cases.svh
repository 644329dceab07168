// Directed cases from the reference model

  // command codes of a case word
  localparam int CASE_END = 0;
  localparam int CASE_SEND = 1;
  localparam int CASE_QUIET = 2;
  localparam int CASE_TICK = 3;
  localparam int CASE_COMPLETION = 4;
  localparam int CASE_READ = 5;
  localparam int CASE_WRITE = 6;
  localparam int CASE_INJECT = 7;
  localparam int CASE_RESET = 8;
  localparam int CASE_READY = 9;
  localparam int CASE_TITLE = 10;
  localparam int CASE_WORDS = 16384;

  logic [255:0] case_words [CASE_WORDS];

  task test_cases();
    bundle_t bundle;
    logic [255:0] word;
    logic [31:0] data;
    int index;
    int lane;
    int key;
    int sections;
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh(CASE_FILE, case_words);
    if (case_words[0][255:248] == 8'(CASE_END))
      fail($sformatf("no cases read from %s", CASE_FILE));
    bundle.valid = '0;
    bundle.msg = '0;
    void'(take_completions());
    sections = 0;
    for (index = 0; index < CASE_WORDS; index++) begin
      word = case_words[index];
      case (int'(word[255:248]))
        CASE_END: break;
        CASE_TITLE: begin
          sections++;
          $display("cases: section %0d, word %0d, %s", word[31:0], index, progress());
        end
        CASE_SEND: begin
          lane = int'(word[241:240]);
          bundle.valid[lane] = 1;
          bundle.msg[lane] = word[127:0];
          if (word[238]) begin
            key = lane * 65536 + int'(word[23:8]);
            case_response[key] = word[191:128];
          end
          if (word[239]) begin
            send(bundle);
            bundle.valid = '0;
            bundle.msg = '0;
          end
        end
        CASE_QUIET: begin
          wait_quiet();
          foreach (case_response[k])
            fail($sformatf("lane %0d: the reference model expects a response to tag %04h", k / 65536, k % 65536));
          case_response.delete();
        end
        CASE_TICK: tick(int'(word[31:0]));
        CASE_COMPLETION: begin
          data = take_completions();
          if (data != word[31:0])
            fail($sformatf("completions since the last check %08h, the reference model gives %08h", data, word[31:0]));
        end
        CASE_READ: begin
          mgmt_read(word[11:0], data);
          if ((data & word[95:64]) != (word[63:32] & word[95:64]))
            fail($sformatf("read of %03h returned %08h, the reference model gives %08h (mask %08h)", word[11:0], data, word[63:32], word[95:64]));
        end
        CASE_WRITE: mgmt_write_word(word[11:0], word[63:32]);
        CASE_INJECT: inject_parity(int'(word[13:0]));
        CASE_RESET: begin
          reset_unit(int'(word[31:0]));
          wait_init();
        end
        CASE_READY: begin
          for (int l = 0; l < LANES; l++)
            set_rsp_ready(l, word[l] ? 100 : 0);
          set_cpl_ready(word[4] ? 100 : 0);
        end
        default: fail($sformatf("case word %0d has unknown command %0d", index, word[255:248]));
      endcase
    end
    $display("cases: %0d sections, %0d words", sections, index);
  endtask
